// APB register file and the pclk half of every crossing to the core.
// An access is decided in its first cycle, and PREADY is raised from a register in the next,
// so a plain access takes two cycles. START, STOP and noise-floor reads hold PREADY low
// while their four-phase request is out to the core. BUSY and DONE are pclk flags that
// change together on the done event, so STATUS never shows a half-finished run.
module cte_top_apb (
  input  logic        pclk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  output logic        start_req,
  output logic        stop_req,
  output logic        nf_req,
  output logic [5:0]  nf_index,
  output logic [15:0] frames_transfer,
  output logic [3:0]  alpha_transfer,
  output logic        done_ack,

  input  logic        start_ack,
  input  logic        stop_ack,
  input  logic        nf_ack,
  input  logic        run_busy,
  input  logic        core_in_reset,
  input  logic        done_req,
  input  logic [27:0] nf_hold
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_START,
    WAIT_STOP,
    WAIT_NF,
    COMPLETE
  } state_t;

  logic        start_ack_sync;
  logic        stop_ack_sync;
  logic        nf_ack_sync;
  logic        run_busy_sync;
  logic        core_reset_sync;
  logic        done_req_sync;
  logic        done_seen;
  logic        done_event;

  logic [1:0]  settle;
  logic        apb_in_reset;

  state_t      state;
  logic        decide;
  logic        write_start;
  logic        is_ctrl;
  logic        is_status;
  logic        is_frames;
  logic        is_alpha;
  logic        is_irq_enable;
  logic        is_nf;

  logic        busy;
  logic        done;
  logic        irq_enable;
  logic [15:0] frames;
  logic [3:0]  alpha;

  logic        start_accept;
  logic        start_finish;
  logic        done_clear;
  logic        busy_next;
  logic        done_next;
  logic        irq_enable_next;

  // Core to APB synchronizers
  cte_sync u_sync_start_ack (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (start_ack),
    .q     (start_ack_sync)
  );

  cte_sync u_sync_stop_ack (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (stop_ack),
    .q     (stop_ack_sync)
  );

  cte_sync u_sync_nf_ack (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (nf_ack),
    .q     (nf_ack_sync)
  );

  cte_sync u_sync_run_busy (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (run_busy),
    .q     (run_busy_sync)
  );

  cte_sync u_sync_core_reset (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (core_in_reset),
    .q     (core_reset_sync)
  );

  cte_sync u_sync_done_req (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (done_req),
    .q     (done_req_sync)
  );

  // Settling window
  // The synchronizers restart from 0 after presetn, so for three cycles their outputs are
  // not yet the levels on the other side. During that window no access is decided, BUSY
  // follows run_busy and the done edge detector only loads.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      settle       <= 2'b00;
      apb_in_reset <= 1'b1;
    end else begin
      settle       <= {settle[0], 1'b1};
      apb_in_reset <= ~settle[1];
    end
  end

  // Done handshake
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
      done_ack  <= 1'b0;
    end else begin
      done_seen <= done_req_sync;
      done_ack  <= done_req_sync;
    end
  end

  assign done_event = done_req_sync & ~done_seen & ~apb_in_reset;

  // Address decode
  assign is_ctrl       = (paddr[11:2] == 10'h000);
  assign is_status     = (paddr[11:2] == 10'h001);
  assign is_frames     = (paddr[11:2] == 10'h002);
  assign is_alpha      = (paddr[11:2] == 10'h003);
  assign is_irq_enable = (paddr[11:2] == 10'h004);
  assign is_nf         = (paddr[11:8] == 4'h1);

  assign decide      = psel & (state == IDLE) & ~apb_in_reset;
  assign write_start = decide & pwrite & is_ctrl & pwdata[0];

  // Run flags
  assign start_accept = write_start & ~busy & ~core_reset_sync;
  assign start_finish = (state == WAIT_START) & ~core_reset_sync & start_req & start_ack_sync & run_busy_sync;
  assign done_clear   = decide & pwrite & is_status & pwdata[1];

  always_comb begin
    busy_next = busy;
    if (apb_in_reset) begin
      busy_next = run_busy_sync;
    end else if (start_finish) begin
      busy_next = 1'b1;
    end else if (done_event) begin
      busy_next = 1'b0;
    end else if (core_reset_sync) begin
      busy_next = 1'b0;
    end else if (~run_busy_sync & (state != WAIT_START)) begin
      busy_next = 1'b0;
    end
  end

  // A done event wins over a clear in the same cycle, so that no run's DONE is lost.
  always_comb begin
    done_next = done;
    if (apb_in_reset) begin
      done_next = 1'b0;
    end else if (done_event) begin
      done_next = 1'b1;
    end else if (start_accept | done_clear) begin
      done_next = 1'b0;
    end
  end

  assign irq_enable_next = (decide & pwrite & is_irq_enable) ? pwdata[0] : irq_enable;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      done       <= 1'b0;
      irq_enable <= 1'b0;
      irq        <= 1'b0;
    end else begin
      busy       <= busy_next;
      done       <= done_next;
      irq_enable <= irq_enable_next;
      irq        <= done_next & irq_enable_next;
    end
  end

  // Run settings
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      frames <= 16'd0;
      alpha  <= 4'd3;
    end else if (decide & pwrite & ~busy) begin
      if (is_frames) begin
        frames <= pwdata[15:0];
      end
      if (is_alpha) begin
        alpha <= pwdata[3:0];
      end
    end
  end

  // The transfer registers have no reset, because an APB reset while the core is taking them
  // must not change them. They change only on an accepted START.
  always_ff @(posedge pclk) begin
    if (start_accept) begin
      frames_transfer <= frames;
      alpha_transfer  <= alpha;
    end
  end

  // Access sequencer
  // STATUS returns BUSY and DONE as they are in the completing cycle, so that a done event at
  // the deciding edge shows in the read data and in apb_irq alike.
  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      pready    <= 1'b0;
      pslverr   <= 1'b0;
      prdata    <= 32'd0;
      start_req <= 1'b0;
      stop_req  <= 1'b0;
      nf_req    <= 1'b0;
      nf_index  <= 6'd0;
    end else begin
      case (state)
        IDLE: begin
          if (decide) begin
            state   <= COMPLETE;
            pready  <= 1'b1;
            pslverr <= 1'b0;
            prdata  <= 32'd0;
            if (pwrite) begin
              if (is_ctrl & pwdata[0]) begin
                if (busy | core_reset_sync) begin
                  pslverr <= 1'b1;
                end else begin
                  state  <= WAIT_START;
                  pready <= 1'b0;
                end
              end else if (is_ctrl & pwdata[1]) begin
                if (core_reset_sync) begin
                  pslverr <= 1'b1;
                end else if (busy) begin
                  state  <= WAIT_STOP;
                  pready <= 1'b0;
                end
              end else if ((is_frames | is_alpha) & busy) begin
                pslverr <= 1'b1;
              end else if (~(is_ctrl | is_status | is_frames | is_alpha | is_irq_enable)) begin
                pslverr <= 1'b1;
              end
            end else begin
              if (is_status) begin
                prdata <= {29'd0, core_reset_sync, done_next, busy_next};
              end else if (is_frames) begin
                prdata <= {16'd0, frames};
              end else if (is_alpha) begin
                prdata <= {28'd0, alpha};
              end else if (is_irq_enable) begin
                prdata <= {31'd0, irq_enable};
              end else if (is_nf) begin
                if (core_reset_sync) begin
                  pslverr <= 1'b1;
                end else begin
                  state    <= WAIT_NF;
                  pready   <= 1'b0;
                  nf_index <= paddr[7:2];
                end
              end else if (~is_ctrl) begin
                pslverr <= 1'b1;
              end
            end
          end
        end

        WAIT_START: begin
          if (core_reset_sync) begin
            start_req <= 1'b0;
            state     <= COMPLETE;
            pready    <= 1'b1;
            pslverr   <= 1'b1;
          end else if (start_finish) begin
            start_req <= 1'b0;
            state     <= COMPLETE;
            pready    <= 1'b1;
          end else if (~start_req & ~start_ack_sync) begin
            start_req <= 1'b1;
          end
        end

        WAIT_STOP: begin
          if (core_reset_sync) begin
            stop_req <= 1'b0;
            state    <= COMPLETE;
            pready   <= 1'b1;
            pslverr  <= 1'b1;
          end else if (stop_req & stop_ack_sync) begin
            stop_req <= 1'b0;
            state    <= COMPLETE;
            pready   <= 1'b1;
          end else if (~stop_req & ~stop_ack_sync) begin
            stop_req <= 1'b1;
          end
        end

        WAIT_NF: begin
          if (core_reset_sync) begin
            nf_req  <= 1'b0;
            state   <= COMPLETE;
            pready  <= 1'b1;
            pslverr <= 1'b1;
          end else if (nf_req & nf_ack_sync) begin
            nf_req <= 1'b0;
            state  <= COMPLETE;
            pready <= 1'b1;
            prdata <= {4'd0, nf_hold};
          end else if (~nf_req & ~nf_ack_sync) begin
            nf_req <= 1'b1;
          end
        end

        default: begin
          state   <= IDLE;
          pready  <= 1'b0;
          pslverr <= 1'b0;
          prdata  <= 32'd0;
        end
      endcase
    end
  end

endmodule
