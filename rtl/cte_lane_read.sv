// Read path: read sequencer, SRAM port B registers, DOUT capture, read rotate and output FIFO.
// Column beat b reads range bin r = b/8, and bank k reads chirp 4*(b%8) + ((k - r) mod 4),
// so the beat leaves rotated by r % 4. Addresses are launched against credits: the FIFO,
// with the output register as its head, holds one beat more than the three stages in
// flight, and a pop returns its credit in the same cycle, so a steady out_ready keeps
// one launch in every cycle.
module cte_lane_read (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst_n,

  input  logic [1:0]   readable,
  input  logic         write_last,
  input  logic         write_take,
  output logic [1:0]   read_release,
  output logic         read_idle,
  output logic         clock_enable,

  output logic         bank_read,
  output logic [39:0]  bank_address,
  input  logic [127:0] bank_data,

  output logic         out_valid,
  output logic [127:0] out_data,
  input  logic         out_ready
);

  localparam int Credits = 4;
  localparam int StoreDepth = Credits - 1;

  logic         read_half;
  logic [8:0]   read_beat;
  logic [2:0]   credit_count;
  logic         launch_idle;
  logic         launch_take;
  logic [8:0]   beat_next;
  logic [2:0]   credit_launch;
  logic [2:0]   credit_hold;
  logic         pop;
  logic         credit_ok;
  logic         launch;
  logic         launch_last;

  logic         data_valid;
  logic         capture_valid;
  logic [1:0]   address_rotate;
  logic [1:0]   data_rotate;
  logic [1:0]   capture_rotate;
  logic [127:0] capture_data;
  logic [127:0] rotated;
  logic [1:0]   bank_chirp [4];
  logic [1:0]   word_source [4];

  logic [127:0] store [StoreDepth];
  logic [1:0]   store_count;
  logic [1:0]   store_write;
  logic [1:0]   store_read;
  logic         out_free;
  logic         store_empty;
  logic         bypass;
  logic         from_store;
  logic         push_store;

  // launch against credits
  // A cube whose last row is taken in this cycle may be read at once, and
  // then it is always the half that the read side waits for. The last launch
  // of a cube never depends on that late handshake.
  assign pop = out_valid & out_ready;
  assign credit_ok = (credit_count != 3'(Credits)) | pop;
  assign launch_idle = readable[read_half] & credit_ok;
  assign launch_take = (readable[read_half] | write_last) & credit_ok;
  assign launch = write_take ? launch_take : launch_idle;
  assign launch_last = readable[read_half] & credit_ok & (&read_beat);
  assign read_release = launch_last ? (2'b01 << read_half) : 2'b00;
  assign read_idle = (credit_count == 3'd0);

  // The late row handshake only selects between precomputed next values.
  assign beat_next = read_beat + 9'd1;
  assign credit_launch = pop ? credit_count : credit_count + 3'd1;
  assign credit_hold = pop ? credit_count - 3'd1 : credit_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_half <= 1'b0;
      read_beat <= 9'd0;
      credit_count <= 3'd0;
    end else begin
      if (launch) begin
        read_beat <= beat_next;
        credit_count <= credit_launch;
      end else begin
        credit_count <= credit_hold;
      end
      if (launch_last) begin
        read_half <= ~read_half;
      end
    end
  end

  // valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read <= 1'b0;
      data_valid <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      bank_read <= launch;
      data_valid <= bank_read;
      capture_valid <= data_valid;
    end
  end

  // port B addresses
  // These load the next beat's addresses in every cycle of the read clock, so the
  // launch decision, which depends on the late row handshake, only drives bank_read.
  for (genvar bank = 0; bank < 4; bank++) begin : g_address
    localparam logic [1:0] Bank = bank;
    assign bank_chirp[bank] = Bank - read_beat[4:3];

    always_ff @(posedge gated_clk) begin
      bank_address[10*bank +: 10] <= {read_half, read_beat[2:0], bank_chirp[bank], read_beat[8:5]};
    end
  end

  always_ff @(posedge gated_clk) begin
    address_rotate <= read_beat[4:3];
  end

  // DOUT capture
  // Nothing may sit between DOUT and these registers, which is why they load
  // in every cycle of the gated clock instead of through a load enable.
  always_ff @(posedge gated_clk) begin
    data_rotate <= address_rotate;
    capture_rotate <= data_rotate;
    capture_data <= bank_data;
  end

  // read rotate by range bin
  for (genvar word = 0; word < 4; word++) begin : g_rotate
    localparam logic [1:0] Word = word;
    assign word_source[word] = Word + capture_rotate;
    assign rotated[32*word +: 32] = capture_data[32*word_source[word] +: 32];
  end

  // output FIFO
  assign out_free = ~out_valid | pop;
  assign store_empty = (store_count == 2'd0);
  assign bypass = capture_valid & out_free & store_empty;
  assign from_store = out_free & ~store_empty;
  assign push_store = capture_valid & ~bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      store_count <= 2'd0;
      store_write <= 2'd0;
      store_read <= 2'd0;
    end else begin
      out_valid <= bypass | from_store | (out_valid & ~pop);
      store_count <= store_count + {1'b0, push_store} - {1'b0, from_store};
      if (push_store) begin
        store_write <= (store_write == 2'(StoreDepth - 1)) ? 2'd0 : store_write + 2'd1;
      end
      if (from_store) begin
        store_read <= (store_read == 2'(StoreDepth - 1)) ? 2'd0 : store_read + 2'd1;
      end
    end
  end

  // Every captured beat is written at store_write, which is always a free entry
  // while a beat is in flight, and only the pointer move waits for out_ready.
  // This keeps out_ready off the store enables and the output select.
  always_ff @(posedge gated_clk) begin
    if (capture_valid) begin
      store[store_write] <= rotated;
    end
    if (out_free & (capture_valid | ~store_empty)) begin
      out_data <= store_empty ? rotated : store[store_read];
    end
  end

  // read clock enable
  // Open while a launch is possible (a readable half, or the write side at its last
  // row) and while any beat is in flight or waiting in the FIFO store.
  assign clock_enable = (readable != 2'b00) | write_last | bank_read | data_valid | capture_valid | (store_count != 2'd0);

  // Every load of a register on the read clock must find the clock open.
  assert property (@(posedge clk) !(rst_n && (launch | bank_read | data_valid | capture_valid | from_store) && !clock_enable));

  // A beat reaches the store only while it has a free entry, and a cube is
  // launched from its first beat whenever its half is not yet readable.
  assert property (@(posedge clk) !(rst_n && capture_valid && (store_count == 2'(StoreDepth))));
  assert property (@(posedge clk) !(rst_n && !readable[read_half] && (read_beat != 9'd0)));

endmodule
