// Self-checking top-level testbench of cte_top
`timescale 1ns / 1ps

`ifndef CTE_CORDIC_ITERATIONS
`define CTE_CORDIC_ITERATIONS 8
`endif

module cte_tb;

  localparam int ITERATIONS = `CTE_CORDIC_ITERATIONS;
  localparam int BEATS = 512;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int APB_RESET_CYCLES = 10;
  localparam real PCLK_PERIOD = 20.0;
  localparam int APB_TIMEOUT = 3000;
  localparam int NF_SLACK = 200;

  // Register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] FRAMES = 12'h008;
  localparam logic [11:0] ALPHA = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] NF_BASE = 12'h100;

  // Ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         rfft_valid = 1'b0;
  logic [511:0] rfft_data = '0;
  logic         rfft_ready;
  logic         col_valid;
  logic [511:0] col_data;
  logic         col_ready = 1'b1;
  logic         bin_valid;
  logic [639:0] bin_data;
  logic         det_valid;
  logic [91:0]  det_mag;
  logic [5:0]   det_range;
  logic [4:0]   det_doppler;
  logic [22:0]  det_floor;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [20:0]  scan_in = '0;
  logic [20:0]  scan_out;

  cte_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .rfft_valid  (rfft_valid),
    .rfft_data   (rfft_data),
    .rfft_ready  (rfft_ready),
    .col_valid   (col_valid),
    .col_data    (col_data),
    .col_ready   (col_ready),
    .bin_valid   (bin_valid),
    .bin_data    (bin_data),
    .det_valid   (det_valid),
    .det_mag     (det_mag),
    .det_range   (det_range),
    .det_doppler (det_doppler),
    .det_floor   (det_floor),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Options
  string test_name = "workload";
  int    seed = 1;
  int    doppler_latency = 8;
  int    doppler_jitter = 0;
  real   clk_period = 10.0;

  // Results, and how often each free outcome of a sweep was seen
  int     outcome [string];
  int     errors = 0;
  int     checks = 0;
  longint cycle = 0;
  longint pcycle = 0;
  real    watchdog_ns = 2.0e6;

  string test_phase = "reset";

  function automatic void fail(string what);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d pclk %0d (%0.2f ns) in %s: %s", cycle, pcycle, $realtime, test_phase, what);
  endfunction

  function automatic void pass_check();
    checks++;
  endfunction

  task automatic finish_bench();
    foreach (outcome[name])
      $display("OUTCOME %s: %0d", name, outcome[name]);
    $display("SUMMARY test %s seed %0d doppler_latency %0d iterations %0d: %0d checks, %0d errors",
             test_name, seed, doppler_latency, ITERATIONS, checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Random numbers of the bench's own, so a reseeded $urandom changes nothing
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < percent;
  endfunction

  // Clocks
  real pclk_stretch = 0.0;
  real pclk_shift_total = 0.0;

  initial begin
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2.0 + pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  always @(posedge pclk) pcycle <= pcycle + 1;

  // Moves pclk against clk by stretching one low phase; edges are kept off clk's edges
  task automatic shift_pclk(real amount);
    real phase;
    phase = 3.3 + pclk_shift_total + amount;
    while (phase - 5.0 * $floor(phase / 5.0) < 0.3 || phase - 5.0 * $floor(phase / 5.0) > 4.7) begin
      amount += 0.4;
      phase = 3.3 + pclk_shift_total + amount;
    end
    pclk_shift_total += amount;
    @(posedge pclk);
    pclk_stretch = amount;
    @(posedge pclk);
  endtask

  // Reference vectors of the workload run
  logic [511:0] file_rows [0:BEATS-1];
  logic [511:0] file_columns [0:BEATS-1];
  logic [127:0] file_detector [0:4*BEATS-1];
  bit           use_files = 1'b0;

  // Sample and bin data

  function automatic logic [15:0] random_half();
    int unsigned pick;
    pick = random32();
    if (pick[3:0] != 0)
      return pick[31:16];
    case (pick[6:4])
      3'd0: return 16'h8000;
      3'd1: return 16'h7FFF;
      3'd2: return 16'h0000;
      3'd3: return 16'hFFFF;
      3'd4: return 16'h8001;
      default: return 16'h0001;
    endcase
  endfunction

  function automatic logic [31:0] rotate_left32(logic [31:0] value, int amount);
    amount = amount % 32;
    if (amount == 0)
      return value;
    return (value << amount) | (value >> (32 - amount));
  endfunction

  function automatic logic [639:0] bins_from_column(logic [511:0] column);
    logic [639:0] bin_beat;
    logic [15:0]  in_phase;
    logic [15:0]  quadrature;
    for (int w = 0; w < 16; w++) begin
      in_phase = column[32*w +: 16];
      quadrature = column[32*w+16 +: 16];
      bin_beat[40*w +: 40] = {quadrature, in_phase[3:0], in_phase, quadrature[3:0]};
    end
    return bin_beat;
  endfunction

  function automatic int cordic_magnitude(logic [19:0] in_phase, logic [19:0] quadrature);
    int x;
    int y;
    int x_next;
    int y_next;
    x = int'($signed(in_phase));
    if (x < 0)
      x = -x;
    y = int'($signed(quadrature));
    for (int step = 0; step < ITERATIONS; step++) begin
      if (y >= 0) begin
        x_next = x + (y >>> step);
        y_next = y - (x >>> step);
      end else begin
        x_next = x - (y >>> step);
        y_next = y + (x >>> step);
      end
      x = x_next;
      y = y_next;
    end
    return x;
  endfunction

  // Scoreboard state
  logic [31:0]  cube_image [0:3][0:63][0:31];
  logic [511:0] column_queue [$];
  logic [127:0] detector_queue [$];
  longint       floor_model [0:63];
  longint       floor_before [0:63];
  longint       floor_changed [0:63];
  longint       floor_total = 0;
  int           row_beat = 0;
  int           detector_beat = 0;
  int           core_epoch = 0;

  // Run state
  bit     run_window = 1'b0;
  int     run_frames = 0;
  int     run_alpha = 3;
  int     run_rows = 0;
  int     run_columns = 0;
  int     run_detectors = 0;
  int     runs_completed = 0;
  longint last_row_cycle [0:15];
  longint first_column_cycle [0:15];
  longint last_column_cycle [0:15];
  bit     workload_checks = 1'b0;
  bit     status_between_starts = 1'b0;

  // Range FFT model
  bit range_enable = 1'b0;
  int range_cubes_left = -1;
  int range_gap_percent = 0;
  int range_beat = 0;
  int range_cube = 0;

  function automatic logic [511:0] row_data(int cube, int beat);
    logic [511:0] row;
    for (int w = 0; w < 16; w++) begin
      if (use_files)
        row[32*w +: 32] = rotate_left32(file_rows[beat][32*w +: 32], cube);
      else
        row[32*w +: 32] = {random_half(), random_half()};
    end
    return row;
  endfunction

  // Doppler FFT model
  typedef struct {
    longint       due;
    logic [639:0] data;
    int           epoch;
  } doppler_entry_t;

  doppler_entry_t doppler_queue [$];
  longint       doppler_due = 0;
  bit           doppler_enable = 1'b1;
  bit           doppler_across_reset = 1'b0;
  logic         doppler_valid = 1'b0;
  logic [639:0] doppler_data = '0;
  int           doppler_epoch = 0;
  bit           inject_enable = 1'b0;
  logic         inject_valid = 1'b0;
  logic [639:0] inject_data = '0;

  // Latency 0 answers in the cycle of the column handshake
  always_comb begin
    if (inject_enable) begin
      bin_valid = inject_valid;
      bin_data = inject_data;
    end else if (doppler_latency == 0) begin
      bin_valid = doppler_enable && col_valid && col_ready;
      bin_data = bins_from_column(col_data);
    end else begin
      bin_valid = doppler_valid;
      bin_data = doppler_data;
    end
  end

  // Column backpressure
  int col_ready_percent = 100;

  // Scoreboard functions

  function automatic void score_row(logic [511:0] data);
    int chirp;
    int first_range;
    logic [511:0] column;
    if (!run_window)
      fail("rfft_ready: row accepted with no run started, expected rfft_ready 0");
    if (run_frames >= 0 && run_rows >= BEATS * run_frames)
      fail($sformatf("rfft_ready: row %0d accepted beyond FRAMES=%0d cubes, expected rfft_ready 0",
                     run_rows, run_frames));
    chirp = row_beat / 16;
    first_range = 4 * (row_beat % 16);
    for (int lane = 0; lane < 4; lane++)
      for (int word = 0; word < 4; word++)
        cube_image[lane][first_range + word][chirp] = data[128*lane + 32*word +: 32];
    row_beat++;
    run_rows++;
    if (row_beat == BEATS) begin
      row_beat = 0;
      if (run_rows / BEATS - 1 < 16)
        last_row_cycle[run_rows / BEATS - 1] = cycle;
      for (int beat = 0; beat < BEATS; beat++) begin
        for (int lane = 0; lane < 4; lane++)
          for (int word = 0; word < 4; word++)
            column[128*lane + 32*word +: 32] = cube_image[lane][beat / 8][4 * (beat % 8) + word];
        if (use_files && run_rows == BEATS && column !== file_columns[beat])
          fail($sformatf("bench: scoreboard column beat %0d differs from cube_columns.hex", beat));
        column_queue.push_back(column);
      end
    end
  endfunction

  function automatic void score_column(logic [511:0] data);
    logic [511:0] expected;
    int beat;
    int cube;
    beat = run_columns % BEATS;
    cube = run_columns / BEATS;
    if (column_queue.size() == 0) begin
      fail($sformatf("col_valid: column beat %0d of cube %0d with no complete cube written, expected col_valid 0",
                     beat, cube));
      return;
    end
    expected = column_queue.pop_front();
    if (data !== expected) begin
      for (int w = 0; w < 16; w++)
        if (data[32*w +: 32] !== expected[32*w +: 32]) begin
          fail($sformatf("col_data: cube %0d beat %0d (range %0d chirp %0d) lane %0d: expected %08h, got %08h",
                         cube, beat, beat / 8, 4 * (beat % 8) + w % 4, w / 4,
                         expected[32*w +: 32], data[32*w +: 32]));
          break;
        end
    end else begin
      pass_check();
    end
    if (cube < 16) begin
      if (beat == 0)
        first_column_cycle[cube] = cycle;
      if (beat == BEATS - 1)
        last_column_cycle[cube] = cycle;
    end
    run_columns++;
  endfunction

  function automatic void score_bins(logic [639:0] bin_beat);
    logic [91:0]  sums;
    logic [127:0] record;
    int           total;
    int           sum;
    int           index;
    int           range_bin;
    longint       difference;
    total = 0;
    for (int word = 0; word < 4; word++) begin
      sum = 0;
      for (int lane = 0; lane < 4; lane++)
        sum += cordic_magnitude(bin_beat[40*(4*lane + word) +: 20], bin_beat[40*(4*lane + word) + 20 +: 20]);
      sums[23*word +: 23] = sum[22:0];
      total += sum;
    end
    index = detector_beat % BEATS;
    range_bin = index / 8;
    record = {2'b00, floor_model[range_bin][27:5], 5'(4 * (index % 8)), 6'(range_bin), sums};
    floor_total += total;
    if (index % 8 == 7) begin
      difference = floor_total - floor_model[range_bin];
      floor_before[range_bin] = floor_model[range_bin];
      floor_changed[range_bin] = cycle;
      floor_model[range_bin] = (floor_model[range_bin] + (difference >>> run_alpha)) & 64'hFFF_FFFF;
      floor_total = 0;
    end
    if (use_files && detector_beat < 4 * BEATS && record !== file_detector[detector_beat])
      fail($sformatf("bench: scoreboard detector beat %0d differs from workload_detector_n%0d.hex",
                     detector_beat, ITERATIONS));
    detector_beat++;
    detector_queue.push_back(record);
  endfunction

  function automatic void score_detector();
    logic [127:0] expected;
    logic [127:0] seen;
    if (detector_queue.size() == 0) begin
      fail($sformatf("det_valid: range %0d doppler %0d with no bin beat taken, expected det_valid 0",
                     det_range, det_doppler));
      return;
    end
    expected = detector_queue.pop_front();
    seen = {2'b00, det_floor, det_doppler, det_range, det_mag};
    if (seen !== expected) begin
      if (det_range !== expected[97:92] || det_doppler !== expected[102:98])
        fail($sformatf("det_range/det_doppler: detector beat %0d: expected %0d/%0d, got %0d/%0d",
                       run_detectors, expected[97:92], expected[102:98], det_range, det_doppler));
      if (det_mag !== expected[91:0])
        fail($sformatf("det_mag: detector beat %0d (range %0d doppler %0d): expected %023h, got %023h",
                       run_detectors, expected[97:92], expected[102:98], expected[91:0], det_mag));
      if (det_floor !== expected[125:103])
        fail($sformatf("det_floor: detector beat %0d (range %0d): expected %0d, got %0d",
                       run_detectors, expected[97:92], expected[125:103], det_floor));
    end else begin
      pass_check();
    end
    run_detectors++;
  endfunction

  function automatic bit live_bins_pending();
    foreach (doppler_queue[i])
      if (doppler_queue[i].epoch == core_epoch)
        return 1'b1;
    return doppler_valid && doppler_epoch == core_epoch && doppler_latency != 0;
  endfunction

  // A core reset clears everything behind the core's ports, so the expectations go too
  function automatic void core_reset_flush();
    core_epoch++;
    column_queue.delete();
    detector_queue.delete();
    row_beat = 0;
    detector_beat = 0;
    floor_total = 0;
    for (int r = 0; r < 64; r++) begin
      floor_model[r] = 0;
      floor_before[r] = 0;
      floor_changed[r] = 0;
    end
    run_window = 1'b0;
    status_between_starts = 1'b0;
    if (!doppler_across_reset)
      doppler_queue.delete();
  endfunction

  always @(negedge rst_n) core_reset_flush();

  // Core side: sampling, checking and driving on clk
  logic         last_col_valid = 1'b0;
  logic         last_col_ready = 1'b0;
  logic [511:0] last_col_data = '0;
  int           last_col_epoch = 0;

  always @(posedge clk) begin : core_side
    bit row_taken;
    bit column_taken;
    bit bins_live;
    row_taken = rfft_valid && rfft_ready;
    column_taken = col_valid && col_ready;

    if (!rst_n && cycle < 3) begin
      // state before the first reset has acted is not judged
    end else if (!rst_n) begin
      if (rfft_ready !== 1'b0)
        fail("rfft_ready: expected 0 while rst_n is low");
      if (col_valid !== 1'b0)
        fail("col_valid: expected 0 while rst_n is low");
      if (det_valid !== 1'b0)
        fail("det_valid: expected 0 while rst_n is low");
    end else begin
      if (rfft_ready === 1'b1 && !run_window)
        fail("rfft_ready: expected 0 with no run started");
      if (rfft_ready !== 1'b0 && rfft_ready !== 1'b1)
        fail("rfft_ready: unknown after reset");
      if (col_valid !== 1'b0 && col_valid !== 1'b1)
        fail("col_valid: unknown after reset");
      if (det_valid !== 1'b0 && det_valid !== 1'b1)
        fail("det_valid: unknown after reset");

      // a column offered and not taken stays until taken
      if (last_col_valid && !last_col_ready && last_col_epoch == core_epoch) begin
        if (col_valid !== 1'b1)
          fail("col_valid: dropped without col_ready, expected 1");
        else if (col_data !== last_col_data)
          fail("col_data: changed while col_ready was low");
      end

      if (row_taken)
        score_row(rfft_data);
      if (column_taken)
        score_column(col_data);

      // bin beats taken by the core in this cycle
      if (bin_valid === 1'b1) begin
        if (inject_enable)
          bins_live = 1'b0;
        else if (doppler_latency == 0)
          bins_live = 1'b1;
        else
          bins_live = doppler_epoch == core_epoch;
        if (bins_live)
          score_bins(bin_data);
      end

      if (det_valid === 1'b1)
        score_detector();

      // steady state of the workload: no bubble from the second cube on
      if (workload_checks) begin
        if (run_rows >= BEATS && run_rows < 8 * BEATS && rfft_ready !== 1'b1)
          fail($sformatf("rfft_ready: expected 1 in steady state (row %0d)", run_rows));
        if (run_columns >= 1 && run_columns < 8 * BEATS && col_valid !== 1'b1)
          fail($sformatf("col_valid: expected 1 in steady state (column beat %0d)", run_columns));
      end
    end

    last_col_valid = col_valid;
    last_col_ready = col_ready;
    last_col_data = col_data;
    last_col_epoch = core_epoch;

    // Range FFT: reset with the core, holds a row until it is taken
    if (!rst_n) begin
      rfft_valid <= 1'b0;
      range_beat = 0;
    end else begin
      if (row_taken) begin
        range_beat++;
        if (range_beat == BEATS) begin
          range_beat = 0;
          range_cube++;
          if (range_cubes_left > 0)
            range_cubes_left--;
        end
      end
      if (!range_enable || range_cubes_left == 0) begin
        rfft_valid <= 1'b0;
      end else if (!rfft_valid || row_taken) begin
        if (chance(range_gap_percent)) begin
          rfft_valid <= 1'b0;
        end else begin
          rfft_valid <= 1'b1;
          rfft_data <= row_data(range_cube, range_beat);
        end
      end
    end

    // Doppler FFT: one bin beat per column beat, doppler_latency cycles later
    // with jitter the latency varies from beat to beat, and the order is kept
    if (column_taken && doppler_enable && doppler_latency > 0 && rst_n) begin
      doppler_due = cycle + doppler_latency + (doppler_jitter > 0 ? random_range(0, doppler_jitter) : 0);
      if (doppler_queue.size() > 0 && doppler_due <= doppler_queue[$].due)
        doppler_due = doppler_queue[$].due + 1;
      doppler_queue.push_back('{due: doppler_due, data: bins_from_column(col_data), epoch: core_epoch});
    end
    if (!rst_n && !doppler_across_reset) begin
      doppler_queue.delete();
      doppler_valid <= 1'b0;
    end else if (doppler_queue.size() > 0 && doppler_queue[0].due <= cycle + 1) begin
      doppler_valid <= 1'b1;
      doppler_data <= doppler_queue[0].data;
      doppler_epoch <= doppler_queue[0].epoch;
      void'(doppler_queue.pop_front());
    end else begin
      doppler_valid <= 1'b0;
    end

    col_ready <= chance(col_ready_percent);
    cycle = cycle + 1;
  end

  // rfft_ready and col_valid come from registers, so flipping the other side's input in
  // mid-cycle must not move them; the inputs are put back before the next edge
  bit probe_enable = 1'b0;

  always @(negedge clk) begin
    logic         ready_before;
    logic         valid_before;
    logic [511:0] data_before;
    if (probe_enable && rst_n) begin
      ready_before = rfft_ready;
      valid_before = col_valid;
      data_before = col_data;
      rfft_valid = !rfft_valid;
      col_ready = !col_ready;
      #0.5;
      if (rfft_ready !== ready_before)
        fail("rfft_ready: follows rfft_valid within the cycle, expected a registered level");
      if (col_valid !== valid_before || col_data !== data_before)
        fail("col_valid/col_data: follow col_ready within the cycle, expected registered values");
      rfft_valid = !rfft_valid;
      col_ready = !col_ready;
    end
  end

  // APB master state and register model
  bit          apb_abort_on_reset = 1'b1;
  bit          apb_release_pending = 1'b0;
  logic [15:0] model_frames = 16'd0;
  logic [3:0]  model_alpha = 4'd3;
  bit          model_irq_enable = 1'b0;

  // APB side checks, sampled in the middle of the low phase where every level is settled
  int     presetn_falls = 0;
  int     edges_since_release = 100;
  longint rst_n_high_since = 0;

  // Edge that decides the access on the bus, counted from the rise of presetn. Nothing is
  // decided before the sixth edge, and an access set up earlier is decided exactly there.
  bit     access_decided = 1'b0;
  int     decided_edge = 0;
  int     decided_falls = 0;
  int     decided_core_reset = 2;
  int     decided_core_edges = 0;
  int     decided_core_level = 1;

  // CORE_RESET as pclk must see it. core_in_reset rises with rst_n and falls at the fifth
  // clk edge after rst_n rises, and the synchronizer shows a change at the second or third
  // pclk edge after it. An expectation of 2 accepts either value.
  int core_level = 1;
  int core_edges_since_change = 100;
  bit core_change_clean = 1'b0;
  int clk_edges_since_rise = 100;

  function automatic int core_reset_expected();
    if (!core_change_clean)
      return 2;
    if (core_edges_since_change <= 2)
      return 1 - core_level;
    if (core_edges_since_change >= 4)
      return core_level;
    return 2;
  endfunction

  // Only a change seen from a settled APB side, after the last one was seen, is judged
  function automatic void core_reset_change(int level);
    core_change_clean = presetn && edges_since_release >= 8 && core_edges_since_change >= 4;
    core_level = level;
    core_edges_since_change = 0;
  endfunction

  always @(negedge presetn) begin
    presetn_falls++;
    core_change_clean = 1'b0;
  end

  always @(posedge presetn) begin
    edges_since_release = 0;
    access_decided = 1'b0;
  end

  always @(posedge rst_n) begin
    rst_n_high_since = cycle;
    clk_edges_since_rise = 0;
  end

  always @(negedge rst_n) begin
    clk_edges_since_rise = 100;
    if (core_level == 0)
      core_reset_change(1);
  end

  always @(posedge clk) begin
    if (rst_n && clk_edges_since_rise < 100) begin
      clk_edges_since_rise++;
      if (clk_edges_since_rise == 5)
        core_reset_change(0);
    end
  end

  always @(posedge pclk) begin
    if (presetn && edges_since_release < 100)
      edges_since_release++;
    if (core_edges_since_change < 100)
      core_edges_since_change++;
    if (!apb_psel || !apb_penable)
      access_decided = 1'b0;
    if (apb_psel && presetn && !access_decided && edges_since_release >= 6) begin
      access_decided = 1'b1;
      decided_edge = edges_since_release;
      decided_falls = presetn_falls;
      decided_core_reset = core_reset_expected();
      decided_core_edges = core_edges_since_change;
      decided_core_level = core_level;
    end
  end

  always @(negedge pclk) begin
    #5;
    if (pcycle >= 3)
      check_apb_cycle();
  end

  // apb_irq may fall only at the edge that decides a write clearing DONE or IRQ_ENABLE, or
  // a START, and with presetn
  bit last_irq = 1'b0;
  bit last_presetn = 1'b0;
  bit last_setup_clears = 1'b0;

  function automatic bit clears_irq(bit write, logic [11:0] address, logic [31:0] data);
    if (!write)
      return 1'b0;
    case (address & 12'hFFC)
      STATUS: return data[1];
      IRQ_ENABLE: return !data[0];
      CTRL: return data[0];
      default: return 1'b0;
    endcase
  endfunction

  function automatic void check_apb_cycle();
    bit completing;
    completing = apb_psel && apb_penable && apb_pready === 1'b1;
    if (apb_prdata !== 32'h0 && !(apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1))
      fail($sformatf("apb_prdata: expected 0 outside the access phase of a completing read, got %08h",
                     apb_prdata));
    if (completing) begin
      if (!presetn)
        fail("apb_pready: expected 0 while presetn is low");
      else if (edges_since_release <= 5)
        fail($sformatf("apb_pready: access completing at pclk edge %0d after presetn rose, expected no earlier than 7",
                       edges_since_release + 1));
      if (!apb_pwrite && (apb_paddr & 12'hFFC) == STATUS && !apb_pslverr
          && apb_irq !== (apb_prdata[1] & model_irq_enable))
        fail($sformatf("apb_irq: expected DONE %0d & IRQ_ENABLE %0d, got %0d", apb_prdata[1],
                       model_irq_enable, apb_irq));
    end

    // accesses without wait states raise PREADY in the cycle after their deciding edge
    if (presetn && apb_psel && apb_penable && access_decided && decided_edge < 50
        && no_wait_access(apb_pwrite, apb_paddr, apb_pwdata)
        && (apb_pready === 1'b1) != (edges_since_release == decided_edge))
      fail($sformatf("apb_pready: access to %03h decided at pclk edge %0d after presetn rose: expected PREADY %0d after edge %0d, got %b",
                     apb_paddr, decided_edge, edges_since_release == decided_edge, edges_since_release,
                     apb_pready));

    // CORE_RESET in STATUS, and the error of START, STOP and NF reads, around rst_n
    if (completing && presetn && access_decided && decided_falls == presetn_falls && decided_core_reset != 2) begin
      if (!apb_pwrite && (apb_paddr & 12'hFFC) == STATUS && !apb_pslverr
          && apb_prdata[2] !== decided_core_reset[0])
        fail($sformatf("STATUS: read decided at pclk edge %0d after core_in_reset %s: expected CORE_RESET %0d, got %0d",
                       decided_core_edges, decided_core_level ? "rose with rst_n" : "fell (fifth clk edge after rst_n rose)",
                       decided_core_reset, apb_prdata[2]));
      if (decided_core_reset == 1 && crossing_access(apb_pwrite, apb_paddr, apb_pwdata) && apb_pslverr !== 1'b1)
        fail($sformatf("apb_pslverr: %s to %03h decided at pclk edge %0d after core_in_reset %s: expected 1 while CORE_RESET is seen",
                       apb_pwrite ? "write" : "read", apb_paddr, decided_core_edges,
                       decided_core_level ? "rose" : "fell"));
    end

    if (last_irq && apb_irq === 1'b0 && presetn && last_presetn && !last_setup_clears)
      fail("apb_irq: fell at an edge that decides no write clearing DONE or IRQ_ENABLE and no START");
    last_irq = apb_irq === 1'b1;
    last_presetn = presetn;
    last_setup_clears = apb_psel && !apb_penable && clears_irq(apb_pwrite, apb_paddr, apb_pwdata);

    if (!presetn && apb_irq !== 1'b0)
      fail("apb_irq: expected 0 while presetn is low");
  endfunction

  // APB protocol, judged at every pclk edge against the edge before
  // The checks pause across presetn, because the master is reset with the slave and may
  // drop an access that the reset has cut.
  bit          bus_seen = 1'b0;
  int          bus_falls = 0;
  bit          bus_psel;
  bit          bus_penable;
  bit          bus_pwrite;
  logic [11:0] bus_paddr;
  logic [31:0] bus_pwdata;
  bit          bus_pready;

  always @(posedge pclk) begin
    bit open;
    if (presetn && bus_seen && bus_falls == presetn_falls) begin
      open = bus_psel && (!bus_penable || !bus_pready);

      // master
      if (apb_penable && !apb_psel)
        fail("APB: PENABLE high without PSEL");
      if (apb_psel && apb_penable && !open)
        fail("APB: access phase without a setup phase");
      if (bus_psel && !bus_penable && !(apb_psel && apb_penable))
        fail("APB: setup phase not followed by an access phase");
      if (bus_psel && bus_penable && !bus_pready && !(apb_psel && apb_penable))
        fail("APB: PSEL or PENABLE dropped before PREADY");
      if (open && apb_psel && (apb_paddr !== bus_paddr || apb_pwrite !== bus_pwrite))
        fail($sformatf("APB: PADDR or PWRITE changed within an access, %03h %0d to %03h %0d",
                       bus_paddr, bus_pwrite, apb_paddr, apb_pwrite));
      if (open && apb_psel && bus_pwrite && apb_pwdata !== bus_pwdata)
        fail($sformatf("APB: PWDATA changed within a write, %08h to %08h", bus_pwdata, apb_pwdata));
      if (bus_psel && bus_penable && bus_pready && apb_penable)
        fail("APB: PENABLE still high in the cycle after PREADY");
    end

    // slave
    if (presetn && apb_pready === 1'b1 && !(apb_psel && apb_penable))
      fail($sformatf("apb_pready: high outside an access phase (PSEL %0d PENABLE %0d)", apb_psel, apb_penable));

    bus_seen = presetn;
    bus_falls = presetn_falls;
    bus_psel = apb_psel;
    bus_penable = apb_penable;
    bus_pwrite = apb_pwrite;
    bus_paddr = apb_paddr;
    bus_pwdata = apb_pwdata;
    bus_pready = apb_pready === 1'b1;
  end

  // APB master, driving on the falling edge of pclk so that no drive meets a sampling edge
  always @(negedge presetn) begin
    model_frames = 16'd0;
    model_alpha = 4'd3;
    model_irq_enable = 1'b0;
    status_between_starts = 1'b0;
  end

  // the bus goes idle at the falling edge after a transfer unless another one follows at once
  always @(negedge pclk) begin
    if (apb_release_pending) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_release_pending = 1'b0;
    end
  end

  // Protocol faults of the master, for showing that each protocol check can fail. The one
  // named by +apb_fault is made once, in the first access of apb_sequence that can carry it:
  // an NF read for the faults in wait states, else a FRAMES write or read.
  string  apb_fault = "";
  bit     apb_fault_pending = 1'b0;
  bit     apb_fault_armed = 1'b0;
  longint access_setup_cycle = 0;
  longint access_end_cycle = 0;

  function automatic void arm_fault(bit write, logic [11:0] address);
    bit waits;
    bit fits;
    if (!apb_fault_pending)
      return;
    waits = !write && address >= NF_BASE;
    case (apb_fault)
      "data_change": fits = write && (address & 12'hFFC) == FRAMES;
      "enable_drop", "select_drop": fits = waits;
      default: fits = !write && (address & 12'hFFC) == FRAMES;
    endcase
    if (fits) begin
      apb_fault_armed = 1'b1;
      apb_fault_pending = 1'b0;
    end
  endfunction

  function automatic bit no_wait_access(bit write, logic [11:0] address, logic [31:0] data);
    case (address & 12'hFFC)
      STATUS, FRAMES, ALPHA, IRQ_ENABLE: return 1'b1;
      CTRL: return !write || data[1:0] == 2'b00;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit crossing_access(bit write, logic [11:0] address, logic [31:0] data);
    if ((address & 12'hFFC) == CTRL)
      return write && data[1:0] != 2'b00;
    return !write && address >= NF_BASE && address < NF_BASE + 12'd256;
  endfunction

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit completed);
    int waited;
    int falls;
    bit settled;
    bit faulty;
    longint core_release;
    falls = presetn_falls;
    core_release = rst_n_high_since;
    completed = 1'b0;
    error = 1'b0;
    read_data = '0;
    waited = 0;
    apb_release_pending = 1'b0;
    faulty = apb_fault_armed;
    apb_fault_armed = 1'b0;
    @(negedge pclk);
    if (faulty && apb_fault == "enable_alone") begin
      apb_psel = 1'b0;
      apb_penable = 1'b1;
      @(negedge pclk);
    end
    settled = presetn && edges_since_release >= 8 && rst_n && cycle - rst_n_high_since > 60;
    access_setup_cycle = pcycle;
    apb_psel = 1'b1;
    apb_penable = faulty && apb_fault == "no_setup";
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    if (faulty && apb_fault == "long_setup")
      @(negedge pclk);
    if (!apb_penable)
      @(negedge pclk);
    apb_penable = 1'b1;
    if (faulty)
      case (apb_fault)
        "address_change": apb_paddr = address ^ 12'h004;
        "write_change": apb_pwrite = !write;
        "data_change": apb_pwdata = ~apb_pwdata;
        default: ;
      endcase
    forever begin
      #5;
      if (apb_abort_on_reset && presetn_falls != falls)
        break;
      if (apb_pready === 1'b1) begin
        completed = 1'b1;
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (++waited > APB_TIMEOUT) begin
        fail($sformatf("apb_pready: transfer at %03h did not end in %0d pclk cycles", address, APB_TIMEOUT));
        break;
      end
      @(negedge pclk);
      if (faulty && waited == 1 && apb_fault == "enable_drop") begin
        apb_penable = 1'b0;
        @(negedge pclk);
        apb_penable = 1'b1;
      end
      if (faulty && waited == 1 && apb_fault == "select_drop")
        break;
    end
    access_end_cycle = pcycle;
    if (!completed) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      return;
    end
    settled = settled && rst_n && presetn_falls == falls && rst_n_high_since == core_release;
    if (settled && no_wait_access(write, address, data) && waited != 0)
      fail($sformatf("apb_pready: access to %03h took %0d wait states, expected none", address, waited));
    if (settled && crossing_access(write, address, data) && waited + 1 > 16)
      fail($sformatf("apb_pready: access to %03h took %0d pclk cycles of access phase, expected at most 16",
                     address, waited + 1));
    if (error && !write && read_data !== 32'h0)
      fail($sformatf("apb_prdata: expected 0 with PSLVERR at %03h, got %08h", address, read_data));
    @(posedge pclk);
    if (faulty && apb_fault == "enable_hold")
      @(posedge pclk);
    apb_release_pending = 1'b1;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error,
                           input string what);
    logic [31:0] ignored;
    bit error;
    bit completed;
    apb_access(1'b1, address, data, ignored, error, completed);
    if (!completed)
      return;
    if (error !== expect_error)
      fail($sformatf("apb_pslverr: %s (write %08h to %03h): expected %0d, got %0d",
                     what, data, address, expect_error, error));
    else
      pass_check();
    if (!error) begin
      case (address & 12'hFFC)
        FRAMES: model_frames = data[15:0];
        ALPHA: model_alpha = data[3:0];
        IRQ_ENABLE: model_irq_enable = data[0];
        default: ;
      endcase
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit completed;
    apb_access(1'b0, address, 32'h0, data, error, completed);
    if (!completed)
      error = 1'b1;
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("apb_pslverr: %s (read %03h): expected 0, got 1", what, address));
    else if (data !== expected)
      fail($sformatf("apb_prdata: %s (read %03h): expected %08h, got %08h", what, address, expected, data));
    else
      pass_check();
  endtask

  task automatic read_error(input logic [11:0] address, input string what);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (!error)
      fail($sformatf("apb_pslverr: %s (read %03h): expected 1, got 0 with %08h", what, address, data));
    else
      pass_check();
  endtask

  task automatic read_status(output bit busy, output bit done, output bit core_reset);
    logic [31:0] data;
    bit error;
    apb_read(STATUS, data, error);
    busy = data[0];
    done = data[1];
    core_reset = data[2];
    if (error) begin
      fail("apb_pslverr: STATUS read: expected 0, got 1");
      return;
    end
    if (data[31:3] !== '0)
      fail($sformatf("apb_prdata: STATUS bits 31:3 expected 0, got %08h", data));
    if (status_between_starts && busy == done)
      fail($sformatf("STATUS: BUSY %0d and DONE %0d read equal after START", busy, done));
    pass_check();
  endtask

  task automatic check_status(input bit busy, input bit done, input string what);
    bit seen_busy;
    bit seen_done;
    bit seen_core_reset;
    read_status(seen_busy, seen_done, seen_core_reset);
    if (seen_busy !== busy || seen_done !== done)
      fail($sformatf("STATUS: %s: expected BUSY %0d DONE %0d, got BUSY %0d DONE %0d",
                     what, busy, done, seen_busy, seen_done));
    if (seen_core_reset !== 1'b0 && rst_n)
      fail($sformatf("STATUS: %s: expected CORE_RESET 0, got 1", what));
  endtask

  // A read while nothing updates is exact; during a run the entry may be just before its update
  task automatic check_floor_read(input int r);
    logic [31:0] data;
    bit error;
    longint start;
    start = cycle;
    apb_read(NF_BASE + 12'(4 * r), data, error);
    if (error)
      fail($sformatf("apb_pslverr: NF[%0d] read: expected 0, got 1", r));
    else if (data === {4'h0, floor_model[r][27:0]})
      pass_check();
    else if (data === {4'h0, floor_before[r][27:0]} && floor_changed[r] >= start - NF_SLACK)
      pass_check();
    else
      fail($sformatf("apb_prdata: NF[%0d]: expected %07h, got %08h", r, floor_model[r], data));
  endtask

  // Run control

  task automatic begin_run(input int frames, input int alpha);
    if (column_queue.size() != 0 || detector_queue.size() != 0 || row_beat != 0)
      fail("bench: run started with expectations left over");
    run_window = 1'b1;
    run_frames = frames;
    run_alpha = alpha;
    run_rows = 0;
    run_columns = 0;
    run_detectors = 0;
    detector_beat = 0;
    floor_total = 0;
    range_beat = rfft_valid ? range_beat : 0;
    range_cube = 0;
  endtask

  task automatic start_run(input int frames, input int alpha);
    apb_write(FRAMES, 32'(frames), 1'b0, "FRAMES before START");
    apb_write(ALPHA, 32'(alpha), 1'b0, "ALPHA before START");
    write_start(1'b0);
  endtask

  // START with FRAMES and ALPHA as they are; the scoreboard takes them from its register model
  task automatic write_start(input bit with_stop);
    logic [31:0] ignored;
    bit error;
    bit completed;
    begin_run(int'(model_frames), int'(model_alpha));
    apb_access(1'b1, CTRL, with_stop ? 32'h3 : 32'h1, ignored, error, completed);
    if (!completed || error) begin
      fail($sformatf("apb_pslverr: START while idle: expected 0, got %0d", error));
      run_window = 1'b0;
    end else begin
      status_between_starts = 1'b1;
      pass_check();
    end
  endtask

  task automatic finish_run(input string what);
    if (run_rows % BEATS != 0)
      fail($sformatf("rfft_ready: %s: %0d rows taken, not whole cubes", what, run_rows));
    if (run_frames >= 0 && run_rows != BEATS * run_frames)
      fail($sformatf("rfft_ready: %s: expected %0d cubes written, got %0d rows", what, run_frames, run_rows));
    if (run_columns != run_rows)
      fail($sformatf("col_valid: %s: expected %0d column beats before DONE, got %0d", what, run_rows,
                     run_columns));
    if (column_queue.size() != 0)
      fail($sformatf("col_valid: %s: %0d column beats still expected at DONE", what, column_queue.size()));
    if (live_bins_pending())
      fail($sformatf("STATUS: %s: DONE before the bins of every column were returned", what));
    if (detector_queue.size() != 0)
      fail($sformatf("det_valid: %s: %0d detector beats still expected at DONE", what, detector_queue.size()));
    if (run_detectors != run_rows)
      fail($sformatf("det_valid: %s: expected %0d detector beats, got %0d", what, run_rows, run_detectors));
    run_window = 1'b0;
    runs_completed++;
    pass_check();
  endtask

  // Polls STATUS until BUSY falls
  task automatic wait_run_end(input string what, input bit expect_done, input int gap);
    bit busy;
    bit done;
    bit core_reset;
    longint start;
    start = cycle;
    do begin
      repeat (gap) @(posedge pclk);
      read_status(busy, done, core_reset);
      if (cycle - start > 200000) begin
        fail($sformatf("STATUS: %s: BUSY still 1 after 200000 cycles", what));
        return;
      end
    end while (busy);
    if (done !== expect_done)
      fail($sformatf("STATUS: %s: expected DONE %0d at the end of the run, got %0d", what, expect_done, done));
    finish_run(what);
  endtask

  task automatic wait_irq(input string what);
    longint start;
    start = cycle;
    while (apb_irq !== 1'b1) begin
      @(posedge pclk);
      if (cycle - start > 200000) begin
        fail($sformatf("apb_irq: %s: expected 1 at the end of the run", what));
        return;
      end
    end
  endtask

  task automatic wait_rows(input int rows);
    longint start;
    start = cycle;
    while (run_rows < rows) begin
      @(posedge clk);
      if (cycle - start > 100000) begin
        fail($sformatf("rfft_ready: %0d rows expected, %0d taken", rows, run_rows));
        return;
      end
    end
  endtask

  task automatic wait_columns(input int columns);
    longint start;
    start = cycle;
    while (run_columns < columns) begin
      @(posedge clk);
      if (cycle - start > 100000) begin
        fail($sformatf("col_valid: %0d column beats expected, %0d seen", columns, run_columns));
        return;
      end
    end
  endtask

  // Resets

  // Power-on reset: both resets fall just after time 0 with test_mode up, so the
  // reset synchronizers are bypassed and every register sees a falling edge.
  // Simulators act on an asynchronous reset only at that edge, and a synchronizer
  // starting at 0 would never give one. test_mode drops while both resets are low.
  initial begin
    test_mode = 1'b1;
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #1;
    test_mode = 1'b0;
  end

  task automatic reset_both_initial();
    if ($realtime < 2.0)
      #(2.0 - $realtime);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (CORE_RESET_CYCLES + 5) @(posedge clk);
    #1.05;
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (8) @(posedge pclk);
  endtask

  // Asserted off every clock edge and held for the specification's minimum length.
  // At the release a row and a stray bin beat are offered at once, so the first cycle
  // after the reset carries an access.
  task automatic first_cycle_access();
    rfft_valid = range_enable;
    inject_data = {20{random32()}};
    inject_valid = 1'b1;
    inject_enable = 1'b1;
    @(posedge clk);
    @(negedge clk);
    inject_valid = 1'b0;
    inject_enable = 1'b0;
  endtask

  task automatic core_reset_pulse(input real offset);
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * clk_period);
    rst_n = 1'b1;
    first_cycle_access();
  endtask

  task automatic apb_reset_pulse(input real offset);
    @(posedge pclk);
    #(offset);
    presetn = 1'b0;
    #(APB_RESET_CYCLES * PCLK_PERIOD);
    presetn = 1'b1;
  endtask

  task automatic both_reset_pulse(input real offset);
    @(posedge pclk);
    #(offset);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(CORE_RESET_CYCLES * clk_period);
    rst_n = 1'b1;
    presetn = 1'b1;
    first_cycle_access();
  endtask

  // Clock edges sit on whole tenths of a nanosecond and reset edges on odd twentieths,
  // so a reset never lands on a clock edge and no result depends on the simulator's order
  function automatic real edge_offset(int step);
    return 0.05 + 0.1 * real'(step % 95);
  endfunction

  function automatic real sweep_delay(int step);
    return 0.05 + 1.3 * real'(step);
  endfunction

  // Waits for the pclk side to see the core out of reset
  task automatic wait_core_ready();
    bit busy;
    bit done;
    bit core_reset;
    int tries;
    tries = 0;
    do begin
      read_status(busy, done, core_reset);
      tries++;
    end while (core_reset && tries < 20);
    if (core_reset)
      fail("STATUS: CORE_RESET still 1 after the core reset ended");
    if (busy)
      fail("STATUS: expected BUSY 0 after a core reset");
  endtask

  // Stalls on both streams
  task automatic random_traffic();
    range_gap_percent = random_range(0, 60);
    col_ready_percent = random_range(30, 100);
  endtask

  task automatic steady_traffic();
    range_gap_percent = 0;
    col_ready_percent = 100;
  endtask

  task automatic read_all_floors();
    for (int r = 0; r < 64; r++)
      check_floor_read(r);
  endtask

  // STOP while busy: the cube in progress when the core takes the STOP is finished, and no other
  task automatic stop_run(input string what, input int frames);
    int rows_before;
    int rows_after;
    int fewest;
    int most;
    run_frames = -1;
    rows_before = run_rows;
    apb_write(CTRL, 32'h2, 1'b0, what);
    rows_after = run_rows;
    wait_run_end(what, 1'b1, 4);
    fewest = (rows_before + BEATS - 1) / BEATS;
    most = rows_after / BEATS + 1;
    if (most > frames)
      most = frames;
    if (run_rows < BEATS * fewest || run_rows > BEATS * most)
      fail($sformatf("rfft_ready: %s after %0d to %0d rows: expected %0d to %0d cubes, got %0d rows", what,
                     rows_before, rows_after, fewest, most, run_rows));
    else
      pass_check();
  endtask

  // Tests

  task automatic test_workload();
    longint span;
    int latency;
    int cube_cycles;
    real load_start;
    real load_end;
    test_phase = "workload";
    // a marker in the last entry of each table shows whether the file was read in full
    file_rows[BEATS - 1] = '1;
    file_columns[BEATS - 1] = '1;
    file_detector[4 * BEATS - 1] = '1;
    $readmemh("tests/cases/cube_rows.hex", file_rows);
    $readmemh("tests/cases/cube_columns.hex", file_columns);
    $readmemh($sformatf("tests/cases/workload_detector_n%0d.hex", ITERATIONS), file_detector);
    if (file_rows[BEATS - 1] === '1 || file_columns[BEATS - 1] === '1 || file_detector[4 * BEATS - 1] === '1)
      fail("bench: reference vectors in tests/cases could not be read");
    use_files = 1'b1;
    steady_traffic();
    reset_both_initial();
    apb_write(IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE");
    range_enable = 1'b1;
    workload_checks = 1'b1;
    start_run(8, 3);
    wait_columns(BEATS);
    load_start = $realtime;
    wait_columns(8 * BEATS);
    load_end = $realtime;
    wait_irq("workload");
    check_floor_read(63);
    check_status(1'b0, 1'b1, "after the workload");
    finish_run("workload");
    if (run_detectors != 8 * BEATS)
      fail($sformatf("det_valid: expected %0d detector beats, got %0d", 8 * BEATS, run_detectors));

    latency = int'(first_column_cycle[0] - (last_row_cycle[0] + 1));
    span = first_column_cycle[7] - first_column_cycle[0];
    cube_cycles = int'((span + 6) / 7);
    $display("FIGURE cube_cycles %0d", cube_cycles);
    $display("FIGURE col_latency %0d", latency);
    $display("FIGURE load_start_ns %0d", longint'(load_start));
    $display("FIGURE load_end_ns %0d", longint'(load_end));
    if (span != 7 * BEATS)
      fail($sformatf("col_valid: first column beats of cubes 0 and 7 %0d cycles apart, expected %0d", span,
                     7 * BEATS));
    else
      pass_check();
    for (int cube = 1; cube < 8; cube++)
      if (first_column_cycle[cube] - first_column_cycle[cube - 1] != BEATS)
        fail($sformatf("col_valid: cube %0d started %0d cycles after cube %0d, expected %0d", cube,
                       first_column_cycle[cube] - first_column_cycle[cube - 1], cube - 1, BEATS));
    if (latency != 4)
      fail($sformatf("col_valid: first column beat %0d cycles after the cycle that follows the last row, expected 4",
                     latency));
    else
      pass_check();
    workload_checks = 1'b0;
    range_enable = 1'b0;
    use_files = 1'b0;
  endtask

  task automatic test_idle();
    real idle_start;
    test_phase = "idle";
    reset_both_initial();
    apb_write(FRAMES, 32'd4, 1'b0, "FRAMES");
    apb_write(ALPHA, 32'd5, 1'b0, "ALPHA");
    apb_write(IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE");
    read_check(FRAMES, 32'd4, "FRAMES");
    read_check(ALPHA, 32'd5, "ALPHA");
    check_status(1'b0, 1'b0, "idle");
    bins_while_idle();
    test_phase = "idle";
    idle_start = $realtime;
    $display("FIGURE idle_start_ns %0d", longint'(idle_start));
    for (int i = 0; i < 3000; i++) begin
      @(posedge clk);
      if (rfft_ready !== 1'b0 || col_valid !== 1'b0 || det_valid !== 1'b0 || apb_irq !== 1'b0)
        fail("rfft_ready/col_valid/det_valid/apb_irq: expected 0 while idle");
      else
        pass_check();
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    check_status(1'b0, 1'b0, "after idle");
    read_check(NF_BASE + 12'd252, 32'h0, "NF[63] after idle");
  endtask

  task automatic test_stalls();
    int frames;
    int alpha;
    test_phase = "stalls";
    reset_both_initial();
    range_enable = 1'b1;
    probe_enable = 1'b1;
    for (int run = 0; run < 3; run++) begin
      random_traffic();
      frames = random_range(1, 3);
      alpha = random_range(0, 15);
      start_run(frames, alpha);
      for (int i = 0; i < 3; i++) begin
        repeat (random_range(100, 600)) @(posedge clk);
        random_traffic();
        check_floor_read(random_range(0, 63));
      end
      wait_run_end($sformatf("stalls run %0d", run), 1'b1, 4);
      check_floor_read(random_range(0, 63));
    end

    // STOP in mid-cube lets that cube finish
    test_phase = "STOP in mid-cube lets that cube finish";
    random_traffic();
    apb_write(FRAMES, 32'd5, 1'b0, "FRAMES");
    write_start(1'b0);
    wait_rows(BEATS + random_range(10, 400));
    stop_run("STOP in mid-cube", 5);

    // col_ready held low: two cubes fill both halves, then rfft_ready falls and nothing is lost
    test_phase = "col_ready held low";
    steady_traffic();
    col_ready_percent = 0;
    start_run(3, random_range(0, 15));
    repeat (1600) @(posedge clk);
    if (run_rows != 2 * BEATS || rfft_ready !== 1'b0)
      fail($sformatf("rfft_ready: with col_ready low expected two cubes taken and rfft_ready 0, got %0d rows and %b",
                     run_rows, rfft_ready));
    else
      pass_check();
    if (run_columns > 2)
      fail($sformatf("col_valid: %0d column beats taken with col_ready low", run_columns));
    random_traffic();
    wait_run_end("col_ready held low", 1'b1, 4);
    read_all_floors();
    range_enable = 1'b0;
  endtask

  task automatic test_apb();
    int frames;
    int alpha;
    logic [11:0] unmapped [0:8];
    test_phase = "apb";
    reset_both_initial();

    // reset values
    test_phase = "reset values";
    read_check(CTRL, 32'h0, "CTRL after reset");
    check_status(1'b0, 1'b0, "after reset");
    read_check(FRAMES, 32'h0, "FRAMES after reset");
    read_check(ALPHA, 32'h3, "ALPHA after reset");
    read_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after reset");
    for (int r = 0; r < 64; r++)
      read_check(NF_BASE + 12'(4 * r), 32'h0, $sformatf("NF[%0d] after reset", r));

    // fields, widths and paddr[1:0]
    test_phase = "fields, widths and paddr[1:0]";
    apb_write(FRAMES, 32'hFFFF_FFFF, 1'b0, "FRAMES");
    read_check(FRAMES, 32'h0000_FFFF, "FRAMES width");
    apb_write(FRAMES + 12'h3, 32'h1234_5678, 1'b0, "FRAMES with paddr[1:0] 3");
    read_check(FRAMES + 12'h1, 32'h0000_5678, "FRAMES with paddr[1:0] 1");
    apb_write(ALPHA, 32'hFFFF_FFF0, 1'b0, "ALPHA");
    read_check(ALPHA, 32'h0, "ALPHA width");
    apb_write(ALPHA + 12'h2, 32'h0000_00A5, 1'b0, "ALPHA");
    read_check(ALPHA, 32'h5, "ALPHA");
    apb_write(IRQ_ENABLE, 32'hFFFF_FFFE, 1'b0, "IRQ_ENABLE");
    read_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE width");
    apb_write(IRQ_ENABLE, 32'h3, 1'b0, "IRQ_ENABLE");
    read_check(IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    if (apb_irq !== 1'b0)
      fail("apb_irq: expected 0 with DONE 0");
    apb_write(STATUS, 32'h7, 1'b0, "STATUS write while idle");
    check_status(1'b0, 1'b0, "after STATUS write");
    apb_write(CTRL, 32'h0, 1'b0, "CTRL write of 0");
    read_check(CTRL, 32'h0, "CTRL reads 0");

    // unmapped addresses and NF writes end with PSLVERR and change nothing
    test_phase = "unmapped addresses and NF writes end with PSLVERR and change nothing";
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h0FC, 12'h080, 12'h200, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      read_error(unmapped[i], "unmapped read");
      apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1, "unmapped write");
    end
    apb_write(NF_BASE, 32'h0FFF_FFFF, 1'b1, "NF[0] write");
    apb_write(NF_BASE + 12'd252, 32'h0000_0001, 1'b1, "NF[63] write");
    read_check(NF_BASE, 32'h0, "NF[0] after write");
    read_check(FRAMES, 32'h0000_5678, "FRAMES after errors");
    read_check(ALPHA, 32'h5, "ALPHA after errors");
    read_check(IRQ_ENABLE, 32'h1, "IRQ_ENABLE after errors");

    // accesses back to back, then with up to three idle cycles between them
    test_phase = "accesses back to back";
    apb_sequence(200, 0);
    test_phase = "accesses with idle cycles";
    apb_sequence(200, 3);
    if (apb_fault_pending)
      fail($sformatf("bench: apb_fault %s found no access to go with", apb_fault));

    // STOP while idle does nothing
    test_phase = "STOP while idle does nothing";
    range_enable = 1'b1;
    apb_write(CTRL, 32'h2, 1'b0, "STOP while idle");
    repeat (300) @(posedge clk);
    check_status(1'b0, 1'b0, "after STOP while idle");

    // run under backpressure, with writes that must be refused
    test_phase = "run under backpressure, with writes that must be refused";
    random_traffic();
    frames = 3;
    alpha = random_range(0, 15);
    start_run(frames, alpha);
    check_status(1'b1, 1'b0, "first transfer after START");
    apb_write(CTRL, 32'h1, 1'b1, "START while busy");
    apb_write(CTRL, 32'h3, 1'b1, "START with STOP while busy");
    apb_write(FRAMES, 32'hFFFF_FFFC, 1'b1, "FRAMES while busy");
    apb_write(ALPHA, ~32'(alpha), 1'b1, "ALPHA while busy");
    read_check(FRAMES, 32'(frames), "FRAMES after refused write");
    read_check(ALPHA, 32'(alpha), "ALPHA after refused write");
    apb_write(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE while busy");
    apb_write(IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE while busy");
    for (int i = 0; i < 6; i++) begin
      repeat (random_range(50, 400)) @(posedge clk);
      random_traffic();
      check_floor_read(random_range(0, 63));
      check_status(1'b1, 1'b0, "during the run");
    end
    wait_irq("run under backpressure");
    check_status(1'b0, 1'b1, "after the run");
    finish_run("run under backpressure");
    apb_write(IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE off");
    check_status(1'b0, 1'b1, "interrupt off");
    apb_write(IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE on");
    check_status(1'b0, 1'b1, "interrupt on");
    apb_write(STATUS, 32'h1, 1'b0, "STATUS write of BUSY");
    check_status(1'b0, 1'b1, "BUSY is not cleared by a write");
    apb_write(STATUS, 32'h2, 1'b0, "STATUS clear of DONE");
    status_between_starts = 1'b0;
    check_status(1'b0, 1'b0, "DONE cleared");
    read_all_floors();

    // START with STOP set while idle starts a run
    test_phase = "START with STOP set while idle starts a run";
    steady_traffic();
    apb_write(FRAMES, 32'd1, 1'b0, "FRAMES");
    apb_write(ALPHA, 32'd0, 1'b0, "ALPHA");
    write_start(1'b1);
    wait_run_end("START with STOP", 1'b1, 6);

    // STOP in mid-cube ends the run after that cube
    test_phase = "STOP in mid-cube ends the run after that cube";
    random_traffic();
    apb_write(FRAMES, 32'd6, 1'b0, "FRAMES");
    apb_write(ALPHA, 32'(random_range(0, 15)), 1'b0, "ALPHA");
    write_start(1'b0);
    wait_rows(BEATS + random_range(10, 300));
    stop_run("STOP while busy", 6);

    // STOP right after START, with rows waiting
    test_phase = "STOP right after START";
    steady_traffic();
    apb_write(FRAMES, 32'd4, 1'b0, "FRAMES");
    write_start(1'b0);
    stop_run("STOP right after START", 4);

    // zero-cube run
    test_phase = "zero-cube run";
    apb_write(FRAMES, 32'd0, 1'b0, "FRAMES 0");
    write_start(1'b0);
    wait_run_end("zero cubes", 1'b1, 1);

    writes_after_start();
    done_phase_sweep();
    writes_at_done_event();

    // a long run reaches FRAMES under heavy backpressure
    test_phase = "a long run reaches FRAMES under heavy backpressure";
    col_ready_percent = 35;
    range_gap_percent = 30;
    start_run(2, random_range(0, 15));
    wait_run_end("FRAMES under backpressure", 1'b1, 8);
    read_all_floors();
    range_enable = 1'b0;
  endtask

  // Core reset alone in mid-traffic, then an access in the first cycle after it
  task automatic core_reset_in_traffic(input int iteration);
    logic [31:0] data;
    bit busy;
    bit done;
    bit core_reset;
    logic [31:0] ignored;
    bit error;
    bit completed;
    test_phase = $sformatf("rst_n alone in mid-traffic, iteration %0d", iteration);
    random_traffic();
    range_enable = 1'b1;
    start_run(random_range(1, 3), random_range(0, 15));
    repeat (random_range(0, 2200)) @(posedge clk);
    fork
      core_reset_pulse(edge_offset(random_range(0, 94)));
      begin
        // inside the reset: CORE_RESET set, BUSY cleared, START and STOP refused, other
        // registers work; the NF read may come after the core has left reset, and then reads 0
        repeat (3) @(posedge pclk);
        read_status(busy, done, core_reset);
        if (!core_reset)
          fail("STATUS: expected CORE_RESET 1 during rst_n");
        if (busy)
          fail("STATUS: expected BUSY 0 during rst_n");
        apb_write(CTRL, 32'h1, 1'b1, "START during rst_n");
        apb_write(CTRL, 32'h2, 1'b1, "STOP during rst_n");
        apb_read(NF_BASE + 12'(4 * random_range(0, 63)), data, error);
        outcome[error ? "NF read late in rst_n, PSLVERR" : "NF read late in rst_n, OKAY"]++;
        if (data !== 32'h0)
          fail($sformatf("apb_prdata: NF read during rst_n: expected 0, got %08h", data));
        apb_write(FRAMES, 32'd1, 1'b0, "FRAMES during rst_n");
        // first pclk cycle after the release: a START that may still meet the reset
        wait (rst_n);
        begin_run(1, int'(model_alpha));
        apb_access(1'b1, CTRL, 32'h1, ignored, error, completed);
      end
    join
    outcome[completed && !error ? "START right after rst_n, OKAY" : "START right after rst_n, PSLVERR"]++;
    if (completed && !error) begin
      status_between_starts = 1'b1;
      wait_run_end($sformatf("START right after rst_n %0d", iteration), 1'b1, 6);
    end else begin
      run_window = 1'b0;
      repeat (400) @(posedge clk);
      wait_core_ready();
      start_run(1, random_range(0, 15));
      wait_run_end($sformatf("run after rst_n %0d", iteration), 1'b1, 6);
    end
    check_floor_read(random_range(0, 63));
    status_between_starts = 1'b0;
  endtask

  // rst_n placed at each phase of a START and of a noise-floor read
  task automatic core_reset_sweep_start(input int step, input bit both);
    logic [31:0] ignored;
    bit error;
    bit completed;
    bit busy;
    bit done;
    bit core_reset;
    test_phase = $sformatf("reset across a START, step %0d", step);
    apb_write(FRAMES, 32'd1, 1'b0, "FRAMES");
    range_enable = 1'b1;
    @(posedge pclk);
    begin_run(1, int'(model_alpha));
    fork
      apb_access(1'b1, CTRL, 32'h1, ignored, error, completed);
      begin
        #(sweep_delay(step));
        rst_n = 1'b0;
        if (both)
          presetn = 1'b0;
        #(CORE_RESET_CYCLES * clk_period);
        rst_n = 1'b1;
        if (both)
          presetn = 1'b1;
      end
    join
    outcome[!completed ? "reset across START, aborted by presetn"
            : error ? "reset across START, PSLVERR" : "reset across START, OKAY"]++;
    if (!rst_n || !presetn)
      wait (rst_n && presetn);
    repeat (300) @(posedge clk);
    wait_core_ready();
    read_status(busy, done, core_reset);
    if (busy)
      fail($sformatf("STATUS: expected BUSY 0 after rst_n at step %0d of a START", step));
    status_between_starts = 1'b0;
  endtask

  task automatic core_reset_sweep_floor(input int step, input bit both, input int r);
    logic [31:0] data;
    bit error;
    bit completed;
    longint expected;
    test_phase = $sformatf("reset across an NF read, step %0d", step);
    expected = floor_model[r];
    @(posedge pclk);
    fork
      apb_access(1'b0, NF_BASE + 12'(4 * r), 32'h0, data, error, completed);
      begin
        #(sweep_delay(step));
        rst_n = 1'b0;
        if (both)
          presetn = 1'b0;
        #(CORE_RESET_CYCLES * clk_period);
        rst_n = 1'b1;
        if (both)
          presetn = 1'b1;
      end
    join
    outcome[!completed ? "reset across NF read, aborted by presetn"
            : error ? "reset across NF read, PSLVERR" : "reset across NF read, OKAY"]++;
    if (completed && !error && data !== {4'h0, expected[27:0]})
      fail($sformatf("apb_prdata: NF[%0d] read across rst_n at step %0d: expected %07h, got %08h",
                     r, step, expected, data));
    else
      pass_check();
    if (!rst_n || !presetn)
      wait (rst_n && presetn);
    repeat (40) @(posedge clk);
    wait_core_ready();
    read_check(NF_BASE + 12'(4 * r), 32'h0, "NF after rst_n");
  endtask

  // rst_n placed at each phase of a STOP: the run ends at once either way
  task automatic core_reset_sweep_stop(input int step);
    logic [31:0] ignored;
    bit error;
    bit completed;
    test_phase = $sformatf("rst_n across a STOP, step %0d", step);
    steady_traffic();
    range_enable = 1'b1;
    start_run(3, random_range(0, 15));
    wait_rows(BEATS + 100);
    @(posedge pclk);
    fork
      apb_access(1'b1, CTRL, 32'h2, ignored, error, completed);
      begin
        #(sweep_delay(step));
        rst_n = 1'b0;
        #(CORE_RESET_CYCLES * clk_period);
        rst_n = 1'b1;
      end
    join
    outcome[error ? "rst_n across STOP, PSLVERR" : "rst_n across STOP, OKAY"]++;
    if (!rst_n)
      wait (rst_n);
    repeat (300) @(posedge clk);
    wait_core_ready();
    check_status(1'b0, 1'b0, "after rst_n across a STOP");
  endtask

  // presetn placed at each phase of a STOP: the run ends early or runs to FRAMES, in whole cubes
  task automatic apb_reset_sweep_stop(input int step);
    logic [31:0] ignored;
    bit error;
    bit completed;
    int rows_before;
    test_phase = $sformatf("presetn across a STOP, step %0d", step);
    steady_traffic();
    range_enable = 1'b1;
    start_run(4, random_range(0, 15));
    run_frames = -1;
    wait_rows(BEATS + 100);
    rows_before = run_rows;
    @(posedge pclk);
    fork
      apb_access(1'b1, CTRL, 32'h2, ignored, error, completed);
      begin
        #(sweep_delay(step));
        presetn = 1'b0;
        #(APB_RESET_CYCLES * PCLK_PERIOD);
        presetn = 1'b1;
      end
    join
    if (!presetn)
      wait (presetn);
    if (completed && error)
      fail("apb_pslverr: STOP before presetn: expected 0");
    wait_busy_low($sformatf("presetn across a STOP, step %0d", step));
    outcome[run_rows == 4 * BEATS ? "presetn across STOP, run went on" : "presetn across STOP, run stopped"]++;
    if (run_rows < BEATS * ((rows_before + BEATS - 1) / BEATS) || run_rows > 4 * BEATS)
      fail($sformatf("rfft_ready: STOP across presetn after %0d rows: got %0d rows", rows_before, run_rows));
  endtask

  task automatic fill_floors();
    steady_traffic();
    range_enable = 1'b1;
    start_run(1, random_range(0, 4));
    wait_run_end("run that fills the noise floor", 1'b1, 8);
  endtask

  // STATUS or NF reads back to back from the release of rst_n, over every phase of both
  // clocks; the APB checks judge CORE_RESET and the NF errors against the deciding edge
  task automatic core_release_sweep(input int step);
    logic [31:0] data;
    bit error;
    bit busy;
    bit done;
    bit core_reset;
    bit floor_reads;
    floor_reads = step >= 16;
    test_phase = $sformatf("%s right after rst_n, step %0d", floor_reads ? "NF reads" : "STATUS", step);
    @(posedge pclk);
    #(0.05 + 2.5 * real'(step % 8));
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * clk_period);
    rst_n = 1'b1;
    // every other group of eight starts reading one pclk cycle later
    if (step % 16 >= 8)
      @(negedge pclk);
    if (floor_reads) begin
      error = 1'b1;
      for (int i = 0; i < 8 && error; i++)
        apb_read(NF_BASE + 12'(4 * (step % 64)), data, error);
      if (error || data !== 32'h0)
        fail($sformatf("apb_prdata: NF[%0d] right after rst_n: expected 0 without PSLVERR by the eighth read, got %08h with PSLVERR %0d",
                       step % 64, data, error));
      else
        pass_check();
    end else begin
      for (int i = 0; i < 8; i++)
        read_status(busy, done, core_reset);
      if (core_reset || busy)
        fail($sformatf("STATUS: eighth read after rst_n: expected CORE_RESET 0 BUSY 0, got %0d %0d", core_reset, busy));
      else
        pass_check();
    end
  endtask

  task automatic test_reset_core();
    int r;
    reset_both_initial();
    reset_after_runs();
    reset_in_column();
    for (int i = 0; i < 5; i++)
      core_reset_in_traffic(i);
    for (int step = 0; step < 160; step += 3)
      core_reset_sweep_start(step, 1'b0);
    for (int step = 0; step < 100; step += 4)
      core_reset_sweep_stop(step);
    steady_traffic();
    for (int step = 0; step < 120; step += 6) begin
      fill_floors();
      r = random_range(0, 63);
      core_reset_sweep_floor(step, 1'b0, r);
    end
    fill_floors();
    read_all_floors();
    for (int step = 0; step < 32; step++)
      core_release_sweep(step);
  endtask

  // presetn alone in mid-run: the run goes on and ends as written
  task automatic apb_reset_in_run(input int iteration, input bit hold_access);
    logic [31:0] data;
    bit error;
    bit busy;
    bit done;
    bit core_reset;
    int frames;
    test_phase = $sformatf("presetn alone in mid-run, iteration %0d", iteration);
    frames = random_range(2, 3);
    random_traffic();
    range_enable = 1'b1;
    apb_write(IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE");
    start_run(frames, random_range(0, 15));
    repeat (random_range(50, 900)) @(posedge clk);
    apb_abort_on_reset = !hold_access;
    fork
      apb_reset_pulse(edge_offset(random_range(0, 94)));
      begin
        // a status read that may be caught by the reset
        repeat (random_range(0, 8)) @(posedge pclk);
        apb_read(STATUS, data, error);
      end
    join
    apb_abort_on_reset = 1'b1;
    // the release falls in the high phase, so this access is set up in the first cycle after it
    read_status(busy, done, core_reset);
    if (!busy || done)
      fail($sformatf("STATUS: after presetn in mid-run: expected BUSY 1 DONE 0, got %0d %0d", busy, done));
    read_check(FRAMES, 32'h0, "FRAMES after presetn");
    read_check(ALPHA, 32'h3, "ALPHA after presetn");
    read_check(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after presetn");
    apb_write(CTRL, 32'h1, 1'b1, "START after presetn in mid-run");
    apb_write(FRAMES, 32'h7, 1'b1, "FRAMES after presetn in mid-run");
    apb_write(IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE after presetn");
    // BUSY holds and START is refused until the run has ended
    while (run_rows < BEATS * frames) begin
      repeat (random_range(20, 200)) @(posedge clk);
      if (run_rows >= BEATS * frames)
        break;
      check_status(1'b1, 1'b0, "after presetn, run not ended");
      apb_write(CTRL, 32'h1, 1'b1, "START after presetn, run not ended");
    end
    status_between_starts = 1'b1;
    wait_irq($sformatf("presetn in run %0d", iteration));
    check_status(1'b0, 1'b1, "after presetn, run ended");
    finish_run($sformatf("presetn in run %0d", iteration));
    apb_write(STATUS, 32'h2, 1'b0, "DONE clear");
    status_between_starts = 1'b0;
  endtask

  // presetn across a START: a run may start, but only with the FRAMES and ALPHA written
  task automatic apb_reset_sweep_start(input int step);
    logic [31:0] ignored;
    bit error;
    bit completed;
    bit busy;
    bit done;
    bit core_reset;
    int frames;
    int alpha;
    test_phase = $sformatf("presetn across a START, step %0d", step);
    frames = 1 + step % 2;
    alpha = (step % 2) ? 5 : 10;
    steady_traffic();
    range_enable = 1'b1;
    apb_write(FRAMES, 32'(frames), 1'b0, "FRAMES");
    apb_write(ALPHA, 32'(alpha), 1'b0, "ALPHA");
    @(posedge pclk);
    begin_run(frames, alpha);
    fork
      apb_access(1'b1, CTRL, 32'h1, ignored, error, completed);
      begin
        #(sweep_delay(step));
        presetn = 1'b0;
        #(APB_RESET_CYCLES * PCLK_PERIOD);
        presetn = 1'b1;
      end
    join
    if (!presetn)
      wait (presetn);
    if (completed && error)
      fail($sformatf("apb_pslverr: START before presetn at step %0d: expected 0", step));
    @(posedge pclk);
    read_status(busy, done, core_reset);
    if (done)
      fail("STATUS: expected DONE 0 after presetn");
    outcome[busy ? "presetn across START, run started" : "presetn across START, no run"]++;
    if (busy) begin
      wait_busy_low($sformatf("START across presetn, step %0d", step));
    end else begin
      repeat (200) @(posedge clk);
      if (run_rows != 0)
        fail($sformatf("rfft_ready: %0d rows taken with STATUS BUSY 0 after presetn", run_rows));
      run_window = 1'b0;
    end
    status_between_starts = 1'b0;
  endtask

  task automatic wait_busy_low(input string what);
    bit busy;
    bit done;
    bit core_reset;
    longint start;
    start = cycle;
    do begin
      repeat (8) @(posedge pclk);
      read_status(busy, done, core_reset);
      if (cycle - start > 200000) begin
        fail($sformatf("STATUS: %s: BUSY still 1 after 200000 cycles", what));
        return;
      end
    end while (busy);
    finish_run(what);
    check_floor_read(0);
    check_floor_read(63);
  endtask

  task automatic apb_reset_sweep_floor(input int step, input int r);
    logic [31:0] data;
    bit error;
    bit completed;
    test_phase = $sformatf("presetn across an NF read, step %0d", step);
    @(posedge pclk);
    fork
      apb_access(1'b0, NF_BASE + 12'(4 * r), 32'h0, data, error, completed);
      begin
        #(sweep_delay(step));
        presetn = 1'b0;
        #(APB_RESET_CYCLES * PCLK_PERIOD);
        presetn = 1'b1;
      end
    join
    outcome[completed ? "presetn across NF read, completed before it" : "presetn across NF read, aborted"]++;
    if (completed && (error || data !== {4'h0, floor_model[r][27:0]}))
      fail($sformatf("apb_prdata: NF[%0d] read before presetn at step %0d: expected %07h, got %08h",
                     r, step, floor_model[r], data));
    if (!presetn)
      wait (presetn);
    @(posedge pclk);
    check_floor_read(r);
    check_floor_read(63 - r);
  endtask

  task automatic test_reset_apb();
    reset_both_initial();
    for (int i = 0; i < 4; i++)
      apb_reset_in_run(i, i % 2);
    for (int step = 0; step < 170; step += 3)
      apb_reset_sweep_start(step);
    for (int step = 0; step < 100; step += 8)
      apb_reset_sweep_stop(step);
    for (int step = 0; step < 170; step += 2)
      apb_reset_sweep_floor(step, random_range(0, 63));
    fill_floors();
    read_all_floors();
  endtask

  // Both resets together in mid-traffic, then an access in the first cycle after
  task automatic both_reset_in_traffic(input int iteration);
    bit busy;
    bit done;
    bit core_reset;
    test_phase = $sformatf("both resets in mid-traffic, iteration %0d", iteration);
    random_traffic();
    range_enable = 1'b1;
    start_run(random_range(1, 3), random_range(0, 15));
    repeat (random_range(0, 2200)) @(posedge clk);
    fork
      both_reset_pulse(edge_offset(random_range(0, 94)));
      begin
        wait (!presetn);
        wait (presetn);
      end
    join_any
    read_check(FRAMES, 32'h0, "FRAMES right after both resets");
    read_status(busy, done, core_reset);
    if (busy || done)
      fail($sformatf("STATUS: after both resets expected BUSY 0 DONE 0, got %0d %0d", busy, done));
    wait_core_ready();
    apb_write(FRAMES, 32'd2, 1'b0, "FRAMES after both resets");
    write_start(1'b0);
    wait_run_end($sformatf("run after both resets %0d", iteration), 1'b1, 6);
    check_floor_read(random_range(0, 63));
  endtask

  task automatic test_reset_both();
    int r;
    reset_both_initial();
    for (int i = 0; i < 5; i++)
      both_reset_in_traffic(i);
    for (int step = 0; step < 160; step += 3)
      core_reset_sweep_start(step, 1'b1);
    for (int step = 0; step < 120; step += 6) begin
      fill_floors();
      r = random_range(0, 63);
      core_reset_sweep_floor(step, 1'b1, r);
    end
    fill_floors();
    read_all_floors();
  endtask

  // Cases named by the design review, each also run where the review table points

  // Row 1: rst_n alone after one and after two completed runs, then no run for 2,000 cycles
  task automatic reset_after_runs();
    test_phase = "rst_n alone after one and after two completed runs";
    steady_traffic();
    range_enable = 1'b1;
    for (int runs = 1; runs <= 2; runs++) begin
      for (int i = 0; i < runs; i++) begin
        start_run(1, 3);
        wait_run_end("run before rst_n alone", 1'b1, 8);
      end
      core_reset_pulse(edge_offset(random_range(0, 94)));
      repeat (2000) @(posedge clk);
      check_status(1'b0, 1'b1, "2,000 cycles after rst_n alone");
    end
  endtask

  // Row 2: bins still returning across rst_n in each beat of a column, then a run from range 0
  task automatic reset_in_column();
    test_phase = "rst_n in each beat of a column, bins still returning";
    range_enable = 1'b1;
    doppler_across_reset = 1'b1;
    for (int beat = 0; beat < 8; beat++) begin
      random_traffic();
      col_ready_percent = 100;
      start_run(1, random_range(0, 15));
      wait_columns(8 * (20 + beat) + beat);
      core_reset_pulse(edge_offset(random_range(0, 94)));
      repeat (60) @(posedge clk);
      wait_core_ready();
    end
    doppler_across_reset = 1'b0;
    test_phase = "run after rst_n in a column";
    steady_traffic();
    start_run(1, 3);
    wait_run_end("run after rst_n in a column", 1'b1, 8);
  endtask

  // Row 2: bin beats while idle give no det_valid
  task automatic bins_while_idle();
    test_phase = "bin beats while idle";
    inject_enable = 1'b1;
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      inject_valid = chance(70);
      inject_data = {20{random32()}};
    end
    @(negedge clk);
    inject_valid = 1'b0;
    inject_enable = 1'b0;
    repeat (100) @(posedge clk);
  endtask

  // Rows 3 and 7: FRAMES and ALPHA rewritten with every bit changing right after START,
  // over the pclk phase; STATUS in the first transfer after START; START during a run
  task automatic writes_after_start();
    int frames;
    int alpha;
    steady_traffic();
    range_enable = 1'b1;
    for (int step = 0; step < 10; step++) begin
      test_phase = $sformatf("FRAMES and ALPHA right after START, step %0d", step);
      shift_pclk(1.1);
      frames = (step % 2) ? 1 : 2;
      alpha = (step % 2) ? 4'h5 : 4'hA;
      apb_write(FRAMES, 32'(frames), 1'b0, "FRAMES");
      apb_write(ALPHA, 32'(alpha), 1'b0, "ALPHA");
      write_start(1'b0);
      if (step % 2) begin
        check_status(1'b1, 1'b0, "first transfer after START");
        apb_write(FRAMES, 32'(~frames & 16'hFFFF), 1'b1, "FRAMES right after START");
        apb_write(ALPHA, 32'(~alpha & 4'hF), 1'b1, "ALPHA right after START");
      end else begin
        apb_write(FRAMES, 32'(~frames & 16'hFFFF), 1'b1, "FRAMES right after START");
        apb_write(ALPHA, 32'(~alpha & 4'hF), 1'b1, "ALPHA right after START");
        check_status(1'b1, 1'b0, "after START");
      end
      apb_write(CTRL, 32'h1, 1'b1, "START during a run");
      read_check(FRAMES, 32'(frames), "FRAMES kept");
      read_check(ALPHA, 32'(alpha), "ALPHA kept");
      wait_run_end("FRAMES and ALPHA after START", 1'b1, 0);
      check_floor_read(step);
    end
  endtask

  // Row 7: STATUS never reads BUSY equal to DONE between STARTs, swept over the done phase.
  // Every other START follows the done event at once, while its handshake may still close.
  task automatic done_phase_sweep();
    apb_write(FRAMES, 32'd0, 1'b0, "FRAMES 0");
    for (int step = 0; step < 24; step++) begin
      test_phase = $sformatf("zero-cube runs over the done phase, step %0d", step);
      if (step % 2 == 0)
        shift_pclk(0.9);
      write_start(1'b0);
      check_status(1'b1, 1'b0, "first transfer after START of zero cubes");
      wait_run_end("zero-cube run", 1'b1, 0);
    end
  endtask

  // Writes decided at the edge of a done event, swept over that edge: a STATUS write of DONE
  // loses to the event, and a FRAMES write refused while BUSY changes nothing although BUSY
  // falls in that edge
  task automatic writes_at_done_event();
    logic [31:0] ignored;
    logic [15:0] frames;
    bit error;
    bit completed;
    bit busy;
    bit done;
    bit core_reset;
    longint start;
    apb_write(IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE");
    for (int step = 0; step < 16; step++) begin
      test_phase = $sformatf("writes at the done event, step %0d", step);
      apb_write(FRAMES, 32'd0, 1'b0, "FRAMES 0");
      write_start(1'b0);
      repeat (step % 4) @(posedge pclk);
      for (int i = 0; i < 6; i++) begin
        if (step < 8) begin
          status_between_starts = 1'b0;
          apb_write(STATUS, 32'h2, 1'b0, "STATUS clear of DONE around the done event");
        end else begin
          frames = 16'h0100 + 16'(16 * step + i);
          apb_access(1'b1, FRAMES, 32'(frames), ignored, error, completed);
          if (completed && !error)
            model_frames = frames;
          outcome[error ? "FRAMES write around the done event, refused" : "FRAMES write around the done event, taken"]++;
          read_check(FRAMES, 32'(model_frames), "FRAMES after a write around the done event");
        end
      end
      start = cycle;
      do
        read_status(busy, done, core_reset);
      while (busy && cycle - start < 2000);
      if (busy)
        fail("STATUS: BUSY still 1 2000 cycles after a zero-cube START");
      if (step >= 8 && !done)
        fail("STATUS: expected DONE 1 after a zero-cube run with refused FRAMES writes");
      finish_run("writes at the done event");
      status_between_starts = 1'b0;
    end
  endtask

  // Row 12: STOP before any row, STOP between cubes and FRAMES = 0 all end with DONE
  task automatic stop_cases();
    test_phase = "STOP before any row";
    range_enable = 1'b0;
    apb_write(FRAMES, 32'd3, 1'b0, "FRAMES");
    write_start(1'b0);
    run_frames = 0;
    repeat (50) @(posedge clk);
    apb_write(CTRL, 32'h2, 1'b0, "STOP before any row");
    wait_run_end("STOP before any row", 1'b1, 2);
    range_enable = 1'b1;
    repeat (300) @(posedge clk);

    test_phase = "STOP between cubes";
    steady_traffic();
    range_cubes_left = 1;
    write_start(1'b0);
    run_frames = 1;
    wait_rows(BEATS);
    repeat (100) @(posedge clk);
    apb_write(CTRL, 32'h2, 1'b0, "STOP between cubes");
    wait_run_end("STOP between cubes", 1'b1, 2);
    range_cubes_left = -1;

    test_phase = "zero-cube run";
    apb_write(FRAMES, 32'd0, 1'b0, "FRAMES 0");
    write_start(1'b0);
    wait_run_end("zero cubes", 1'b1, 2);
  endtask

  task automatic test_review();
    reset_both_initial();
    apb_write(IRQ_ENABLE, 32'h1, 1'b0, "IRQ_ENABLE");
    reset_after_runs();
    reset_in_column();
    bins_while_idle();

    test_phase = "NF[63] at the interrupt";
    random_traffic();
    start_run(2, random_range(0, 15));
    wait_irq("NF[63] at the interrupt");
    check_floor_read(63);
    check_status(1'b0, 1'b1, "at the interrupt");
    finish_run("NF[63] at the interrupt");

    writes_after_start();
    done_phase_sweep();
    apb_reset_in_run(0, 1'b0);
    stop_cases();
    for (int step = 0; step < 150; step += 7)
      apb_reset_sweep_start(step);
    read_all_floors();
    range_enable = 1'b0;
  endtask

  // Register accesses back to back and with idle cycles between them, while no run is
  // active, each judged against the register model. An access without wait states takes
  // exactly its setup and access cycle, and the next setup follows after the idle cycles.
  task automatic apb_sequence(input int accesses, input int most_idle);
    logic [11:0] registers [0:4];
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    bit          write;
    bit          expect_error;
    bit          no_wait;
    bit          faulted;
    int          kind;
    int          idle;
    int          slot;
    longint      previous_end;
    registers = '{CTRL, STATUS, FRAMES, ALPHA, IRQ_ENABLE};
    previous_end = -1;
    for (int i = 0; i < accesses; i++) begin
      kind = random_range(0, 9);
      slot = random_range(0, 4);
      write = kind < 5;
      expect_error = 1'b0;
      data = random32();
      case (kind)
        0, 1: address = registers[random_range(2, 4)] | 12'(random_range(0, 3));
        2: address = STATUS;
        3: begin
          address = CTRL;
          data = {data[31:2], data[1], 1'b0};
        end
        4: begin
          address = chance(50) ? NF_BASE + 12'(4 * slot) : 12'h014 + 12'(4 * slot);
          expect_error = 1'b1;
        end
        5, 6: address = registers[slot] | 12'(random_range(0, 3));
        7: begin
          address = 12'h200 + 12'(4 * slot);
          expect_error = 1'b1;
        end
        default: address = NF_BASE + 12'(4 * random_range(0, 63));
      endcase
      case (address & 12'hFFC)
        FRAMES: expected = {16'd0, model_frames};
        ALPHA: expected = {28'd0, model_alpha};
        IRQ_ENABLE: expected = {31'd0, model_irq_enable};
        default: expected = 32'h0;
      endcase
      if (!write && address >= NF_BASE && address < NF_BASE + 12'd256)
        expected = {4'h0, floor_model[(address - NF_BASE) >> 2][27:0]};
      no_wait = no_wait_access(write, address, data);

      // Waiting on rising edges leaves the falling edge that ends the last access to the
      // release block, which would otherwise race with the next setup.
      idle = random_range(0, most_idle);
      if (i != 0)
        repeat (idle) @(posedge pclk);
      arm_fault(write, address);
      faulted = apb_fault_armed;
      if (write)
        apb_write(address, data, expect_error, $sformatf("sequence access %0d", i));
      else if (expect_error)
        read_error(address, $sformatf("sequence access %0d", i));
      else
        read_check(address, expected, $sformatf("sequence access %0d", i));

      if (previous_end >= 0 && access_setup_cycle != previous_end + 1 + idle)
        fail($sformatf("APB: sequence access %0d set up in pclk cycle %0d, expected %0d after %0d idle cycles",
                       i, access_setup_cycle, previous_end + 1 + idle, idle));
      if (no_wait && access_end_cycle != access_setup_cycle + 1)
        fail($sformatf("apb_pready: sequence access %0d to %03h ended %0d cycles after its setup, expected 1",
                       i, address, access_end_cycle - access_setup_cycle));

      // FRAMES read back after a fault, which shows what the slave made of it
      if (faulted)
        read_check(FRAMES, {16'd0, model_frames}, $sformatf("FRAMES read back after the %s fault", apb_fault));
      previous_end = access_end_cycle;
    end
    check_status(1'b0, 1'b0, "after the access sequence");
  endtask

  // Watchdog
  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #10000;
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
    finish_bench();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("doppler_latency=%d", doppler_latency));
    void'($value$plusargs("doppler_jitter=%d", doppler_jitter));
    if ($value$plusargs("apb_fault=%s", apb_fault)) begin
      apb_fault_pending = 1'b1;
      if (!(apb_fault inside {"no_setup", "long_setup", "address_change", "write_change", "data_change",
                              "enable_drop", "select_drop", "enable_hold", "enable_alone"}))
        fail($sformatf("bench: unknown apb_fault %s", apb_fault));
    end
    if (doppler_latency < 0 || (doppler_latency == 0 && doppler_jitter != 0))
      fail("bench: doppler_latency must be 0 or more, and doppler_jitter needs a latency of 1 or more");
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 10.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    repeat (4) void'(random32());
    for (int r = 0; r < 64; r++) begin
      floor_model[r] = 0;
      floor_before[r] = 0;
      floor_changed[r] = 0;
    end
    case (test_name)
      "workload": begin watchdog_ns = 2.0e5; test_workload(); end
      "idle": begin watchdog_ns = 1.0e5; test_idle(); end
      "stalls": begin watchdog_ns = 1.0e6; test_stalls(); end
      "apb": begin watchdog_ns = 1.5e6; test_apb(); end
      "reset_core": begin watchdog_ns = 4.0e6; test_reset_core(); end
      "reset_apb": begin watchdog_ns = 4.0e6; test_reset_apb(); end
      "reset_both": begin watchdog_ns = 4.0e6; test_reset_both(); end
      "review": begin watchdog_ns = 4.0e6; test_review(); end
      default: fail($sformatf("bench: unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk);
    finish_bench();
  end

endmodule
