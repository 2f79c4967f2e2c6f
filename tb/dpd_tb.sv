`timescale 1ns/1ps
`ifndef DPD_LANES
`define DPD_LANES 16
`endif

module dpd_tb;

  // SIZES AND LIMITS
  localparam int WIDTH = 512;
  localparam int HALF_WIDTH = 256;
  localparam int MAX_PIXELS = WIDTH * 32;
  localparam int MAX_HALF_PIXELS = MAX_PIXELS / 4;
  localparam int MAX_SCENES = 4;
  localparam int MAX_STRIPES = 8;
  localparam int SETTING_WORDS = 72;
  localparam int LANES = `DPD_LANES;
  localparam int SLOT_CYCLES = 64 / LANES;
  localparam int WATCHDOG_CYCLES = 10000 * SLOT_CYCLES;
  localparam int LONG_STALL_CYCLES = 20000;
  localparam int RUN_LIMIT_CYCLES = 100000 * SLOT_CYCLES;
  localparam int APB_TIMEOUT_CYCLES = 400;
  localparam int DRAIN_CYCLES = 750 * SLOT_CYCLES;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CAPABILITY = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00C;
  localparam logic [11:0] ADDR_HEIGHT = 12'h010;
  localparam logic [11:0] ADDR_P1 = 12'h014;
  localparam logic [11:0] ADDR_FILT_CONF = 12'h02C;
  localparam logic [11:0] ADDR_STRIPES_DONE = 12'h030;
  localparam logic [11:0] ADDR_FOCUS = 12'h100;

  localparam logic [31:0] CAPABILITY_VALUE = {24'h01_2040, 8'(LANES)};
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_COMMIT = 32'h2;
  localparam logic [31:0] STATUS_COMMIT_PENDING = 32'h1;
  localparam logic [31:0] STATUS_TABLE_BUSY = 32'h2;
  localparam logic [31:0] STATUS_FINE_ACTIVE = 32'h4;
  localparam logic [31:0] STATUS_COARSE_ACTIVE = 32'h8;
  localparam logic [31:0] ERROR_FR_DROPPED = 32'h01;
  localparam logic [31:0] ERROR_HR_DROPPED = 32'h02;
  localparam logic [31:0] ERROR_SOS_MISPLACED = 32'h04;
  localparam logic [31:0] ERROR_TABLE_REJECTED = 32'h10;

  // staged registers HEIGHT to FILT_CONF, in address order
  localparam logic [31:0] STAGED_MASK [8] = '{32'h1FFF, 32'hFF, 32'hFF, 32'hFF, 32'h3FF, 32'hFF, 32'h3FF, 32'hFF};
  localparam logic [31:0] STAGED_RESET [8] = '{32'd64, 32'd8, 32'd32, 32'd16, 32'd64, 32'd16, 32'd32, 32'd8};

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;

  logic fr_valid;
  logic fr_ready;
  logic [9:0] fr_left;
  logic [9:0] fr_right;
  logic fr_sos;
  logic [1:0] fr_stripe;

  logic hr_valid;
  logic hr_ready;
  logic [9:0] hr_left;
  logic [9:0] hr_right;
  logic hr_sos;
  logic [1:0] hr_stripe;

  logic out_valid;
  logic out_ready;
  logic [31:0] out_data;

  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dpd_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .fr_valid(fr_valid),
    .fr_ready(fr_ready),
    .fr_left(fr_left),
    .fr_right(fr_right),
    .fr_sos(fr_sos),
    .fr_stripe(fr_stripe),
    .hr_valid(hr_valid),
    .hr_ready(hr_ready),
    .hr_left(hr_left),
    .hr_right(hr_right),
    .hr_sos(hr_sos),
    .hr_stripe(hr_stripe),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SCENES
  string scene_name [MAX_SCENES];
  int scene_height [MAX_SCENES];
  logic [19:0] fr_data [MAX_SCENES * MAX_PIXELS];
  logic [19:0] hr_data [MAX_SCENES * MAX_HALF_PIXELS];
  logic [31:0] expect_data [MAX_SCENES * MAX_PIXELS];
  logic [31:0] settings_data [MAX_SCENES * SETTING_WORDS];

  // the spare top bit marks lines that the file did not fill
  logic [20:0] load_fr [MAX_PIXELS];
  logic [20:0] load_hr [MAX_HALF_PIXELS];
  logic [32:0] load_expect [MAX_PIXELS];
  logic [32:0] load_settings [SETTING_WORDS];

  // STRIPE PLAN
  int stripe_count;
  int stripe_scene [MAX_STRIPES];
  int stripe_number [MAX_STRIPES];
  bit stripe_output [MAX_STRIPES];        // whole output expected
  bit stripe_program [MAX_STRIPES];       // own set programmed and committed before its hr_sos
  bit stripe_hr_free [MAX_STRIPES];       // half-resolution rows not held back by the lead
  int stripe_hr_skip [MAX_STRIPES];       // leading half-resolution beats left out
  int stripe_fr_misplaced [MAX_STRIPES];  // beat sent with fr_sos set in mid-stripe, or -1
  bit stripe_fr_no_sos [MAX_STRIPES];     // first full-resolution beat sent with fr_sos at 0
  int stripe_fr_short [MAX_STRIPES];      // full-resolution beats left off the end
  bit stripe_hr_no_sos [MAX_STRIPES];     // first half-resolution beat sent with hr_sos at 0
  int stripe_hr_delay [MAX_STRIPES];      // cycles the half-resolution stripe starts late
  bit fr_release [MAX_STRIPES];
  bit hr_release [MAX_STRIPES];
  bit program_release [MAX_STRIPES];
  bit program_enable [MAX_STRIPES];       // ENABLE set with the commit
  bit committed [MAX_STRIPES];
  int staged_writes [MAX_STRIPES];
  int reject_check_stripe;

  // STREAM STATE
  string test_name;
  int unsigned seed;
  bit fr_gaps;
  bit hr_gaps;
  bit lead_both;                      // full-resolution rows held back by the lead too
  bit lockstep;                       // beat-level lead on both streams
  bit out_stalls;
  bit out_long_stall;                 // one long output stall, for the coarse ring's release rule
  longint long_stall_from;
  longint long_stall_held;
  int unsigned fr_random;
  int unsigned hr_random;
  int unsigned out_random;
  int fr_stripe_index;
  int fr_beats_taken;
  int hr_stripe_index;
  int hr_beats_taken;
  bit streams_started;

  // CHECKER STATE
  longint cycle;
  int check_stripe;
  int check_pixel;
  int resume_stripe;
  bit outputs_done;
  int idle_cycles;
  longint beat_count;
  longint first_beat_cycle;
  longint last_beat_cycle;
  longint stripe_first_cycle [MAX_STRIPES];
  longint stripe_last_cycle [MAX_STRIPES];
  int ready_hold;
  bit ready_level;
  bit hold_pending;
  logic [31:0] held_data;
  bit reset_settled;
  int stripes_done_expected;

  // APB STATE
  bit apb_locked;

  // Nothing is judged before the first reset. The flag is set by its declaration, because gate-level runs fill
  // the other bench variables with random values.
  bit bench_ready = 1'b0;

  // FAILURE
  bit bench_failed = 1'b0;

  task automatic fail(input string message);
    bench_failed = 1'b1;
    $display("ERROR: %s (cycle %0d, time %0t)", message, cycle, $realtime);
    $display("BENCH FAIL");
    $finish;
  endtask

  function automatic int unsigned xorshift(input int unsigned value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  function automatic int gap_length(input int unsigned value);
    int roll = int'(value % 100);
    if (roll < 70) return 0;
    if (roll < 99) return 1 + int'((value >> 8) % 6);
    return 20 + int'((value >> 8) % 80);
  endfunction

  // CLOCKS
  real period_ns;
  real pclk_ns;

  initial begin
    clk = 1'b0;
    #1.0;
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns - period_ns / 2.0);
    end
  end

  // pclk offset keeps its edges off the clk edges
  initial begin
    pclk = 1'b0;
    #1.373;
    forever begin
      pclk = 1'b1;
      #(pclk_ns / 2.0);
      pclk = 1'b0;
      #(pclk_ns / 2.0);
    end
  end

  // SCENE LOADING
  task automatic load_scene(input int slot, input string name);
    string directory = {"tests/cases/", name, "/"};
    int handle;
    int height;
    int pixels;

    handle = $fopen({directory, "expect.hex"}, "r");
    if (handle == 0) fail($sformatf("missing test data in %s", directory));
    $fclose(handle);

    for (int i = 0; i < MAX_PIXELS; i++) begin
      load_fr[i] = 21'h100000;
      load_expect[i] = 33'h1_0000_0000;
    end
    for (int i = 0; i < MAX_HALF_PIXELS; i++) load_hr[i] = 21'h100000;
    for (int i = 0; i < SETTING_WORDS; i++) load_settings[i] = 33'h1_0000_0000;

    $readmemh({directory, "fr.hex"}, load_fr);
    $readmemh({directory, "hr.hex"}, load_hr);
    $readmemh({directory, "expect.hex"}, load_expect);
    $readmemh({directory, "settings.hex"}, load_settings);

    if (load_settings[SETTING_WORDS - 1][32]) fail($sformatf("%ssettings.hex is short", directory));
    height = int'(load_settings[0][31:0]);
    if (height < 16 || height > 32 || height % 2 != 0) fail($sformatf("%s has height %0d", directory, height));
    pixels = height * WIDTH;
    if (load_fr[pixels - 1][20] || (pixels < MAX_PIXELS && !load_fr[pixels][20]))
      fail($sformatf("%sfr.hex does not hold %0d lines", directory, pixels));
    if (load_hr[pixels / 4 - 1][20] || (pixels < MAX_PIXELS && !load_hr[pixels / 4][20]))
      fail($sformatf("%shr.hex does not hold %0d lines", directory, pixels / 4));
    if (load_expect[pixels - 1][32] || (pixels < MAX_PIXELS && !load_expect[pixels][32]))
      fail($sformatf("%sexpect.hex does not hold %0d lines", directory, pixels));

    scene_name[slot] = name;
    scene_height[slot] = height;
    for (int i = 0; i < pixels; i++) begin
      fr_data[slot * MAX_PIXELS + i] = load_fr[i][19:0];
      expect_data[slot * MAX_PIXELS + i] = load_expect[i][31:0];
    end
    for (int i = 0; i < pixels / 4; i++) hr_data[slot * MAX_HALF_PIXELS + i] = load_hr[i][19:0];
    for (int i = 0; i < SETTING_WORDS; i++) settings_data[slot * SETTING_WORDS + i] = load_settings[i][31:0];
  endtask

  task automatic plan_stripe(input int scene, input int number);
    int s = stripe_count;
    stripe_scene[s] = scene;
    stripe_number[s] = number % 4;
    stripe_output[s] = 1'b1;
    stripe_program[s] = 1'b1;
    stripe_hr_free[s] = 1'b0;
    stripe_hr_skip[s] = 0;
    stripe_fr_misplaced[s] = -1;
    stripe_fr_no_sos[s] = 1'b0;
    stripe_fr_short[s] = 0;
    stripe_hr_no_sos[s] = 1'b0;
    stripe_hr_delay[s] = 0;
    fr_release[s] = 1'b1;
    hr_release[s] = 1'b1;
    program_release[s] = 1'b1;
    program_enable[s] = 1'b1;
    committed[s] = 1'b0;
    staged_writes[s] = 0;
    stripe_count = s + 1;
  endtask

  function automatic int stripe_pixels(input int s);
    return scene_height[stripe_scene[s]] * WIDTH;
  endfunction

  function automatic int next_output_stripe(input int from);
    for (int s = from; s < stripe_count; s++) begin
      if (stripe_output[s]) return s;
    end
    return stripe_count;
  endfunction

  // LEAD ACROSS STRIPES
  // Rows are counted on past the end of a stripe into the next one, as the reader sends them back to back.
  function automatic bit hr_beat_taken(input int s, input int row, input int column);
    int index = s;
    int r = row;
    while (index < stripe_count && r >= scene_height[stripe_scene[index]] / 2) begin
      r = r - scene_height[stripe_scene[index]] / 2;
      index++;
    end
    if (index >= stripe_count) return 1'b1;
    if (hr_stripe_index != index) return hr_stripe_index > index;
    return hr_beats_taken > r * HALF_WIDTH + column;
  endfunction

  function automatic bit fr_beats_taken_before(input int s, input int row, input int column);
    int index = s;
    int r = row;
    while (r < 0) begin
      index--;
      if (index < 0) return 1'b1;
      r = r + scene_height[stripe_scene[index]];
    end
    if (fr_stripe_index != index) return fr_stripe_index > index;
    return fr_beats_taken >= r * WIDTH + column;
  endfunction

  // FULL-RESOLUTION DRIVER
  // With lead_both, row r waits for half-resolution row r/2+4. In lockstep, beat (2j-8, 4u) waits for
  // half-resolution beat (j, u).
  function automatic bit fr_beat_allowed(input int s, input int p);
    int row = p / WIDTH;
    int column = p % WIDTH;
    if (lockstep && row % 2 == 0 && column % 4 == 0) return hr_beat_taken(s, row / 2 + 4, column / 4);
    if (lead_both && column == 0) return hr_beat_taken(s, row / 2 + 4, 0);
    return 1'b1;
  endfunction

  task automatic send_fr_stripes();
    for (int s = 0; s < stripe_count; s++) begin
      int base = stripe_scene[s] * MAX_PIXELS;
      int pixels = stripe_pixels(s) - stripe_fr_short[s];

      while (!fr_release[s]) @(negedge clk);
      fr_stripe_index = s;
      fr_beats_taken = 0;

      for (int p = 0; p < pixels; p++) begin
        while (!fr_beat_allowed(s, p)) begin
          fr_valid = 1'b0;
          @(negedge clk);
        end
        if (fr_gaps) begin
          fr_random = xorshift(fr_random);
          repeat (gap_length(fr_random)) begin
            fr_valid = 1'b0;
            @(negedge clk);
          end
        end
        fr_valid = 1'b1;
        fr_sos = (p == 0 && !stripe_fr_no_sos[s]) || (p == stripe_fr_misplaced[s]);
        fr_stripe = stripe_number[s][1:0];
        {fr_left, fr_right} = fr_data[base + p];
        while (fr_ready !== 1'b1) @(negedge clk);
        @(negedge clk);
        fr_beats_taken = p + 1;
        fr_valid = 1'b0;
        fr_sos = 1'b0;
      end
    end
    fr_stripe_index = stripe_count;
  endtask

  // HALF-RESOLUTION DRIVER
  // Row j of a stripe waits until full-resolution row 2j-8 of the same stripe has started.
  function automatic bit hr_row_allowed(input int s, input int row);
    if (stripe_hr_free[s] || row < 4) return 1'b1;
    if (fr_stripe_index > s) return 1'b1;
    return fr_stripe_index == s && fr_beats_taken > (2 * row - 8) * WIDTH;
  endfunction

  // With lead_both, row j may run one row ahead and waits for full-resolution row 2j-10. In lockstep, beat
  // (j, u) waits for the full-resolution beats before (2j-8, 4u).
  function automatic bit hr_beat_allowed(input int s, input int p);
    int row = p / HALF_WIDTH;
    int column = p % HALF_WIDTH;
    if (lockstep) return fr_beats_taken_before(s, 2 * row - 8, 4 * column);
    if (column != 0) return 1'b1;
    if (lead_both) return fr_beats_taken_before(s, 2 * row - 10, 1);
    return hr_row_allowed(s, row);
  endfunction

  task automatic send_hr_stripes();
    for (int s = 0; s < stripe_count; s++) begin
      int base = stripe_scene[s] * MAX_HALF_PIXELS;
      int pixels = stripe_pixels(s) / 4;

      while (!hr_release[s] || (stripe_program[s] && !committed[s])) begin
        hr_valid = 1'b0;
        @(negedge clk);
      end
      hr_stripe_index = s;
      hr_beats_taken = 0;

      for (int p = stripe_hr_skip[s]; p < pixels; p++) begin
        while (!hr_beat_allowed(s, p)) begin
          hr_valid = 1'b0;
          @(negedge clk);
        end
        if (p == stripe_hr_skip[s]) begin
          repeat (stripe_hr_delay[s]) begin
            hr_valid = 1'b0;
            @(negedge clk);
          end
        end
        if (hr_gaps) begin
          hr_random = xorshift(hr_random);
          repeat (gap_length(hr_random)) begin
            hr_valid = 1'b0;
            @(negedge clk);
          end
        end
        hr_valid = 1'b1;
        hr_sos = (p == 0) && !stripe_hr_no_sos[s];
        hr_stripe = stripe_number[s][1:0];
        {hr_left, hr_right} = hr_data[base + p];
        while (hr_ready !== 1'b1) @(negedge clk);
        @(negedge clk);
        hr_beats_taken = p + 1;
        hr_valid = 1'b0;
        hr_sos = 1'b0;
      end
    end
    hr_stripe_index = stripe_count;
  endtask

  // OUTPUT CHECKER
  // Drive and sample on the falling edge, because the simulator may run the design's clocked blocks after the
  // bench has updated its signals at the same rising edge. A handshake seen here moves at the next rising edge.
  function automatic string beat_fields(input logic [31:0] beat);
    return $sformatf("radius %0d disparity %0d.%02d confidence %0d first %0b row-end %0b top 0x%02h",
                     beat[7:0], beat[15:10], beat[9:8] * 25, beat[23:16], beat[24], beat[25], beat[31:26]);
  endfunction

  always @(negedge clk) begin
    if (bench_ready) check_cycle();
  end

  task automatic check_cycle();
    int s;
    logic [31:0] expected;

    cycle = cycle + 1;
    if (cycle > longint'(RUN_LIMIT_CYCLES)) fail("run limit reached");

    if (out_stalls) begin
      if (ready_hold == 0) begin
        out_random = xorshift(out_random);
        ready_hold = 1 + int'(out_random % 24);
        ready_level = ((out_random >> 8) % 100) < 65;
      end
      ready_hold = ready_hold - 1;
      out_ready = ready_level;
    end else begin
      out_ready = 1'b1;
    end

    // The output stalls in the middle of output row 10, so the fine pass stops inside census row 12
    // while the free-running half-resolution stream fills the coarse ring behind it.
    if (out_long_stall) begin
      if (long_stall_from < 0 && beat_count == 10 * WIDTH + 100) long_stall_from = cycle;
      if (long_stall_from >= 0 && cycle < long_stall_from + LONG_STALL_CYCLES) begin
        out_ready = 1'b0;
        if (hr_valid === 1'b1 && hr_ready === 1'b0) long_stall_held = long_stall_held + 1;
      end
    end

    if (rst_n === 1'b0 && (fr_ready !== 1'b0 || hr_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("fr_ready %b hr_ready %b out_valid %b while rst_n is low", fr_ready, hr_ready, out_valid));

    if (reset_settled && rst_n === 1'b1) begin
      if ($isunknown({fr_ready, hr_ready, out_valid})) fail("unknown handshake output");
      if (out_valid === 1'b1 && $isunknown(out_data)) fail("unknown out_data on a valid beat");
    end

    if (hold_pending && rst_n === 1'b1 && (out_valid !== 1'b1 || out_data !== held_data))
      fail("out_valid fell or out_data changed before the beat was taken");
    hold_pending = rst_n === 1'b1 && out_valid === 1'b1 && out_ready !== 1'b1;
    held_data = out_data;

    if (out_valid === 1'b1 && check_stripe >= stripe_count)
      fail($sformatf("output beat 0x%08h with no beat expected", out_data));

    if (out_valid === 1'b1 && out_ready === 1'b1) begin
      s = check_stripe;
      expected = expect_data[stripe_scene[s] * MAX_PIXELS + check_pixel];
      if (out_data !== expected) begin
        $display("ERROR: stripe %0d (number %0d, scene %s) pixel x %0d y %0d", s, stripe_number[s],
                 scene_name[stripe_scene[s]], check_pixel % WIDTH, check_pixel / WIDTH);
        $display("ERROR:   got      0x%08h %s", out_data, beat_fields(out_data));
        $display("ERROR:   expected 0x%08h %s", expected, beat_fields(expected));
        fail("output mismatch");
      end
      if (beat_count == 0) first_beat_cycle = cycle;
      if (check_pixel == 0) stripe_first_cycle[s] = cycle;
      last_beat_cycle = cycle;
      beat_count = beat_count + 1;
      idle_cycles = 0;
      check_pixel = check_pixel + 1;
      if (check_pixel == stripe_pixels(s)) begin
        stripe_last_cycle[s] = cycle;
        stripes_done_expected = stripes_done_expected + 1;
        check_stripe = next_output_stripe(s + 1);
        check_pixel = 0;
        outputs_done = check_stripe >= stripe_count;
      end
    end else if (streams_started && !outputs_done) begin
      idle_cycles = idle_cycles + 1;
      if (idle_cycles > WATCHDOG_CYCLES)
        fail($sformatf("watchdog: no output for %0d cycles, waiting for stripe %0d pixel %0d (fr stripe %0d beat %0d, hr stripe %0d beat %0d)",
                       WATCHDOG_CYCLES, check_stripe, check_pixel, fr_stripe_index, fr_beats_taken, hr_stripe_index, hr_beats_taken));
    end
  endtask

  // A core reset drops every beat in flight, so the checker moves on to the stripe that the scenario names.
  always @(negedge rst_n) begin
    if (bench_ready) begin
      hold_pending = 1'b0;
      idle_cycles = 0;
      stripes_done_expected = 0;
      if (resume_stripe >= 0) begin
        check_stripe = next_output_stripe(resume_stripe);
        check_pixel = 0;
        outputs_done = check_stripe >= stripe_count;
        resume_stripe = -1;
      end
      #0.001;
      if (fr_ready !== 1'b0 || hr_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("fr_ready %b hr_ready %b out_valid %b just after rst_n fell", fr_ready, hr_ready, out_valid));
    end
  end

  // APB MASTER
  // Call right after a falling pclk edge. pready is judged at the falling edge before the completing rising edge.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit abandoned);
    int waited = 0;
    read_data = 32'h0;
    error = 1'b0;
    abandoned = 1'b0;

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk);
    apb_penable = 1'b1;

    forever begin
      @(negedge pclk);
      if (presetn !== 1'b1) begin
        abandoned = 1'b1;
        break;
      end
      if (apb_pready === 1'b1) begin
        if ($isunknown(apb_pslverr)) fail($sformatf("unknown apb_pslverr at 0x%03h", address));
        error = apb_pslverr;
        read_data = apb_prdata;
        if (!write && !error && $isunknown(read_data)) fail($sformatf("unknown read data at 0x%03h", address));
        @(negedge pclk);
        break;
      end
      waited = waited + 1;
      if (waited > APB_TIMEOUT_CYCLES) fail($sformatf("APB access to 0x%03h never ended", address));
    end

    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_lock();
    @(negedge pclk);
    while (apb_locked) @(negedge pclk);
    apb_locked = 1'b1;
  endtask

  task automatic apb_unlock();
    apb_locked = 1'b0;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit abandoned;
    apb_lock();
    apb_access(1'b0, address, 32'h0, data, error, abandoned);
    apb_unlock();
    if (abandoned) fail($sformatf("read of 0x%03h abandoned", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    bit abandoned;
    apb_lock();
    apb_access(1'b1, address, data, ignored, error, abandoned);
    apb_unlock();
    if (abandoned) fail($sformatf("write of 0x%03h abandoned", address));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error) fail($sformatf("write of 0x%08h to 0x%03h ended with apb_pslverr", data, address));
  endtask

  task automatic write_error(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (!error) fail($sformatf("write of 0x%08h to 0x%03h ended without apb_pslverr", data, address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of 0x%03h ended with apb_pslverr", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read_ok(address, data);
    if (data !== expected) fail($sformatf("0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic read_error(input logic [11:0] address);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (!error) fail($sformatf("read of 0x%03h ended without apb_pslverr", address));
    if (data !== 32'h0) fail($sformatf("failed read of 0x%03h returned 0x%08h", address, data));
  endtask

  // SETTINGS
  task automatic wait_commit_taken();
    logic [31:0] data;
    forever begin
      read_ok(ADDR_CTRL, data);
      if (data[1] == 1'b0) break;
      repeat (8) @(posedge pclk);
    end
  endtask

  task automatic wait_table_free();
    logic [31:0] data;
    forever begin
      read_ok(ADDR_STATUS, data);
      if ((data & STATUS_TABLE_BUSY) == 0) break;
      repeat (8) @(posedge pclk);
    end
  endtask

  // The commit before this set switched the table, and every FOCUS write must end with apb_pslverr until the
  // output stage starts the stripe that uses it.
  task automatic check_table_rejected();
    logic [31:0] data;
    read_ok(ADDR_STATUS, data);
    if ((data & STATUS_TABLE_BUSY) == 0) fail("TABLE_BUSY reads 0 right after a commit that switched the table");
    for (int i = 0; i < 64; i++) write_error(ADDR_FOCUS + 12'(4 * i), 32'hFF - i);
    read_expect(ADDR_ERROR, ERROR_TABLE_REJECTED);
    write_ok(ADDR_ERROR, ERROR_TABLE_REJECTED);
    read_expect(ADDR_ERROR, 32'h0);
  endtask

  task automatic program_set(input int s);
    int base = stripe_scene[s] * SETTING_WORDS;
    wait_commit_taken();
    for (int i = 0; i < 8; i++) begin
      write_ok(ADDR_HEIGHT + 12'(4 * i), settings_data[base + i]);
      staged_writes[s] = i + 1;
    end
    if (reject_check_stripe == s) check_table_rejected();
    wait_table_free();
    for (int i = 0; i < 64; i++) write_ok(ADDR_FOCUS + 12'(4 * i), settings_data[base + 8 + i]);
    write_ok(ADDR_CTRL, (program_enable[s] ? CTRL_ENABLE : 32'h0) | CTRL_COMMIT);
  endtask

  task automatic program_stripes();
    for (int s = 0; s < stripe_count; s++) begin
      if (stripe_program[s]) begin
        while (!program_release[s]) @(posedge pclk);
        program_set(s);
        committed[s] = 1'b1;
      end
    end
  endtask

  // RESETS
  task automatic wait_core_ready();
    repeat (30) @(posedge clk);
    repeat (4) @(posedge pclk);
  endtask

  task automatic core_reset_pulse(input int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    #0.5;
    rst_n = 1'b0;
    presetn = 1'b0;
    #0.01;
    bench_ready = 1'b1;
    repeat (3) @(posedge pclk);
    #1.1;
    presetn = 1'b1;
    repeat (20) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_core_ready();
    reset_settled = 1'b1;
  endtask

  // RUN CONTROL
  task automatic start_streams();
    check_stripe = next_output_stripe(0);
    check_pixel = 0;
    outputs_done = check_stripe >= stripe_count;
    @(negedge clk);
    streams_started = 1'b1;
    fork
      send_fr_stripes();
      send_hr_stripes();
      program_stripes();
    join_none
  endtask

  task automatic wait_stripe_output(input int s, input int pixels);
    while (check_stripe < s || (check_stripe == s && check_pixel < pixels)) @(posedge clk);
  endtask

  task automatic check_status(input logic [31:0] error_expected);
    read_expect(ADDR_STATUS, 32'h0);
    read_expect(ADDR_ERROR, error_expected);
    read_expect(ADDR_STRIPES_DONE, 32'(stripes_done_expected));
  endtask

  task automatic finish_streams(input logic [31:0] error_expected);
    while (!outputs_done || fr_stripe_index < stripe_count || hr_stripe_index < stripe_count) @(posedge clk);
    repeat (DRAIN_CYCLES) @(posedge clk);
    check_status(error_expected);
    if (error_expected != 0) begin
      write_ok(ADDR_ERROR, error_expected);
      read_expect(ADDR_ERROR, 32'h0);
    end
  endtask

  // RUNS
  task automatic run_workload();
    longint span;
    longint millis;
    load_scene(0, "h16_plane");
    load_scene(1, "h16_ends");
    load_scene(2, "h16_flat");
    for (int s = 0; s < 3; s++) plan_stripe(s, s);
    start_streams();
    finish_streams(32'h0);

    span = last_beat_cycle - first_beat_cycle;
    millis = (span * 1000 + (beat_count - 1) / 2) / (beat_count - 1);
    $display("FIGURE cycles_per_pixel %0d.%03d", millis / 1000, millis % 1000);
    if (span > SLOT_CYCLES * (beat_count - 1))
      fail($sformatf("%0d beats over %0d cycles is above %0d cycles per pixel", beat_count, span, SLOT_CYCLES));
  endtask

  task automatic run_stalls();
    logic [31:0] data;
    bit error;
    bit abandoned;
    logic [31:0] staged;

    load_scene(0, "h16_flat");
    load_scene(1, "h16_reset");
    plan_stripe(0, 1);
    plan_stripe(1, 2);
    fr_gaps = 1'b1;
    hr_gaps = 1'b1;
    out_stalls = 1'b1;
    start_streams();

    // presetn alone while both streams run
    while (!committed[1]) @(posedge clk);
    wait_commit_taken();
    apb_lock();
    #1.1;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1.7;
    presetn = 1'b1;
    @(negedge pclk);
    apb_access(1'b0, ADDR_CAPABILITY, 32'h0, data, error, abandoned);
    if (error || abandoned || data !== CAPABILITY_VALUE) fail("access right after presetn rose did not end normally");
    apb_unlock();
    read_expect(ADDR_HEIGHT, 32'd16);
    read_ok(ADDR_FILT_CONF, staged);

    // presetn before the request rises
    apb_lock();
    fork
      apb_access(1'b1, ADDR_FILT_CONF, 32'h3C, data, error, abandoned);
      begin
        #1.0;
        presetn = 1'b0;
      end
    join
    if (!abandoned) fail("access was not abandoned by presetn");
    repeat (2) @(posedge pclk);
    #0.9;
    presetn = 1'b1;
    @(negedge pclk);
    apb_access(1'b0, ADDR_FILT_CONF, 32'h0, data, error, abandoned);
    if (error || abandoned) fail("access right after presetn rose did not end normally");
    if (data !== staged) fail($sformatf("write abandoned before its request landed: FILT_CONF reads 0x%0h", data));
    apb_unlock();

    // presetn after the request has been high for three clk cycles
    apb_lock();
    fork
      apb_access(1'b1, ADDR_FILT_CONF, 32'h3C, data, error, abandoned);
      begin
        #(1.5 * pclk_ns + 6.0);
        presetn = 1'b0;
      end
    join
    repeat (2) @(posedge pclk);
    #0.9;
    presetn = 1'b1;
    @(negedge pclk);
    apb_access(1'b0, ADDR_FILT_CONF, 32'h0, data, error, abandoned);
    if (error || abandoned) fail("access right after presetn rose did not end normally");
    if (data !== 32'h3C) fail($sformatf("write with its request long high did not land: FILT_CONF reads 0x%0h", data));
    apb_unlock();

    finish_streams(32'h0);
  endtask

  task automatic run_heights();
    logic [31:0] data;
    load_scene(0, "h32_slant");
    load_scene(1, "h16_plane");
    load_scene(2, "h32_edges");
    for (int s = 0; s < 3; s++) plan_stripe(s, s + 3);
    reject_check_stripe = 2;
    fr_release[0] = 1'b0;
    start_streams();

    // the next set is half written when the first stripe's fine pass starts
    while (staged_writes[1] < 3) @(posedge clk);
    fr_release[0] = 1'b1;
    while (staged_writes[1] < 8) @(posedge clk);
    read_expect(ADDR_HEIGHT, 32'd16);

    finish_streams(32'h0);
  endtask

  task automatic run_flush();
    logic [31:0] data;
    int gap;
    int span;
    load_scene(0, "h16_ends");
    load_scene(1, "h16_plane");
    load_scene(2, "h16_reset");
    for (int s = 0; s < 3; s++) plan_stripe(s, s + 2);
    fr_release[1] = 1'b0;
    hr_release[1] = 1'b0;
    fr_release[2] = 1'b0;
    hr_release[2] = 1'b0;
    start_streams();

    // late stripe after a lone flush
    wait_stripe_output(1, 0);
    repeat (DRAIN_CYCLES) @(posedge clk);
    read_ok(ADDR_STATUS, data);
    if ((data & (STATUS_FINE_ACTIVE | STATUS_COARSE_ACTIVE)) != 0)
      fail($sformatf("STATUS 0x%08h: a pass is still active after the flush", data));
    fr_release[1] = 1'b1;
    hr_release[1] = 1'b1;

    // next stripe arrives in flush row 2 of the late one
    // Its half-resolution rows are held until then too, as a reader sends none of a stripe that it does not have
    // yet. Sent early, they join the coarse flush, whose last row then waits for a row that the lead holds back.
    wait_stripe_output(1, (scene_height[1] - 3) * WIDTH + 250);
    fr_release[2] = 1'b1;
    hr_release[2] = 1'b1;

    finish_streams(32'h0);

    // A join at flush row 3 puts the first beat three rows and one slot after the last beat of the old stripe.
    span = (3 * WIDTH + 1) * SLOT_CYCLES;
    gap = int'(stripe_first_cycle[2] - stripe_last_cycle[1]);
    $display("dpd_tb: stripe 2 started %0d cycles after stripe 1 ended (%0d for a join at flush row 3)", gap, span);
    if (gap < span - 8 || gap >= span + WIDTH * SLOT_CYCLES - 8)
      fail($sformatf("stripe 2 started %0d cycles after stripe 1 ended, expected %0d for a join at flush row 3", gap, span));
  endtask

  task automatic run_core_reset();
    load_scene(0, "h16_plane");
    load_scene(1, "h16_ends");
    plan_stripe(0, 1);
    plan_stripe(1, 2);
    program_release[1] = 1'b0;
    start_streams();

    while (fr_beats_taken < 8 * WIDTH + 100) @(posedge clk);
    if (check_pixel == 0) fail("no output before the core reset");
    resume_stripe = 1;
    core_reset_pulse(10);
    wait_core_ready();
    read_expect(ADDR_STATUS, 32'h0);
    read_expect(ADDR_ERROR, 32'h0);
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_HEIGHT, STAGED_RESET[0]);
    read_expect(ADDR_STRIPES_DONE, 32'h0);
    program_release[1] = 1'b1;

    finish_streams(32'h0);
  endtask

  task automatic run_reset_pairing();
    load_scene(0, "h16_flat");
    load_scene(1, "h16_ends");
    load_scene(2, "h16_plane");
    for (int s = 0; s < 3; s++) plan_stripe(s, s);
    stripe_output[1] = 1'b0;
    stripe_hr_free[1] = 1'b1;
    fr_release[1] = 1'b0;
    program_release[2] = 1'b0;
    start_streams();

    while (hr_stripe_index < 1 || hr_beats_taken < 300) @(posedge clk);

    resume_stripe = 2;
    core_reset_pulse(12);

    wait_core_ready();
    program_release[2] = 1'b1;

    // stripe 1 meets the queued stripe 2, one number ahead
    while (hr_stripe_index < 2 || hr_beats_taken < 1) @(posedge clk);
    fr_release[1] = 1'b1;

    finish_streams(ERROR_FR_DROPPED);
  endtask

  task automatic run_missing_sos();
    load_scene(0, "h16_reset");
    load_scene(1, "h16_ends");
    load_scene(2, "h16_flat");
    for (int s = 0; s < 3; s++) plan_stripe(s, s + 1);
    stripe_output[1] = 1'b0;
    stripe_program[1] = 1'b0;
    stripe_hr_skip[1] = HALF_WIDTH;
    stripe_fr_misplaced[2] = 3 * WIDTH + 77;
    start_streams();
    finish_streams(ERROR_FR_DROPPED | ERROR_SOS_MISPLACED);
  endtask

  task automatic run_hr_valid();
    load_scene(0, "h32_texture");
    plan_stripe(0, 3);
    stripe_hr_free[0] = 1'b1;
    out_long_stall = 1'b1;
    long_stall_from = -1;
    long_stall_held = 0;
    start_streams();
    finish_streams(32'h0);
    if (long_stall_from < 0) fail("the long output stall never started");
    if (long_stall_held < LONG_STALL_CYCLES / 2)
      fail($sformatf("the coarse ring never filled during the long output stall (hr_ready low for %0d cycles)", long_stall_held));
  endtask

  // Stripe 1 repeats the set of stripe 0, because a dropped stripe that switched the table would keep TABLE_BUSY
  // at 1 and hold back the FOCUS writes of stripe 2. Stripe 2 is programmed only after stripe 1's hr_sos, so that
  // its commit is not taken by stripe 1's entry.
  task automatic run_lost_fr_start();
    load_scene(0, "h16_plane");
    load_scene(1, "h16_ends");
    load_scene(2, "h16_flat");
    load_scene(3, "h16_reset");
    for (int s = 0; s < 4; s++) plan_stripe(s, s);
    stripe_output[1] = 1'b0;
    stripe_program[1] = 1'b0;
    stripe_fr_no_sos[1] = 1'b1;
    program_release[2] = 1'b0;
    lead_both = 1'b1;
    start_streams();

    while (hr_stripe_index < 1 || hr_beats_taken < 1) @(posedge clk);
    program_release[2] = 1'b1;

    finish_streams(ERROR_HR_DROPPED);
  endtask

  // The late stripe lets the coarse flush of stripe 0 run ahead until it waits for room in the ring, while the
  // full-resolution stream waits at row 8 for stripe 1's half-resolution beats.
  task automatic run_lockstep_late();
    load_scene(0, "h16_ends");
    load_scene(1, "h16_plane");
    load_scene(2, "h16_flat");
    for (int s = 0; s < 3; s++) plan_stripe(s, s);
    stripe_hr_delay[1] = 2000 * SLOT_CYCLES;
    lockstep = 1'b1;
    start_streams();
    finish_streams(32'h0);
  endtask

  // A full-resolution start lost, then a half-resolution start lost, in seven stripes numbered 0, 1, 2, 3, 0, 1, 2.
  // In lost_starts, stripe 2 is 100 full-resolution beats short, so stripe 3's fr_sos is taken as its pixel
  // (SOS_MISPLACED) and the full-resolution stream drops stripe 3's body; h16_reset_tail holds stripe 2 as the
  // engine takes it. The half-resolution stream waits for the full-resolution one. In lost_starts_both, stripe 3's
  // first full-resolution beat has no fr_sos, and the reader keeps the lead from both sides. Stripe 4's first
  // half-resolution beat has no hr_sos. Stripe 4's fr_sos meets stripe 3's entry (HR_DROPPED) and, with the queue
  // empty while the half-resolution stream drops stripe 4's body, is dropped (FR_DROPPED). Stripe 5's entry must
  // then wait for its own fr_sos, which comes only after stripe 4's dropped body.
  task automatic run_lost_starts(input bit both);
    load_scene(0, "h16_reset");
    load_scene(1, "h16_reset_tail");
    for (int s = 0; s < 7; s++) plan_stripe((s == 2 && !both) ? 1 : 0, s);
    for (int s = 1; s < 7; s++) stripe_program[s] = 1'b0;
    if (both) begin
      stripe_fr_no_sos[3] = 1'b1;
      lead_both = 1'b1;
    end else begin
      stripe_fr_short[2] = 100;
    end
    stripe_output[3] = 1'b0;
    stripe_output[4] = 1'b0;
    stripe_hr_no_sos[4] = 1'b1;
    start_streams();
    finish_streams(ERROR_FR_DROPPED | ERROR_HR_DROPPED | (both ? 32'h0 : ERROR_SOS_MISPLACED));
  endtask

  // ENABLE CLEARED BETWEEN STARTS
  localparam int START_LIMIT_CYCLES = 1000 * SLOT_CYCLES;

  function automatic bit start_taken(input bit full, input int s);
    if (full) return fr_stripe_index > s || (fr_stripe_index == s && fr_beats_taken > 0);
    return hr_stripe_index > s || (hr_stripe_index == s && hr_beats_taken > 0);
  endfunction

  task automatic clear_enable(input logic [31:0] ctrl_expected);
    write_ok(ADDR_CTRL, 32'h0);
    read_expect(ADDR_CTRL, ctrl_expected);
  endtask

  task automatic expect_start_taken(input bit full, input int s);
    string stream = full ? "fr_sos" : "hr_sos";
    int waited = 0;
    while (!start_taken(full, s)) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > START_LIMIT_CYCLES)
        fail($sformatf("%s of stripe %0d not taken %0d cycles after it was offered with ENABLE at 0 (fr_ready %b beat %0d, hr_ready %b beat %0d)",
                       stream, s, waited, fr_ready, fr_beats_taken, hr_ready, hr_beats_taken));
    end
    $display("dpd_tb: %s of stripe %0d taken %0d cycles after it was offered with ENABLE at 0", stream, s, waited);
  endtask

  task automatic wait_stripe_done(input int s);
    while (check_stripe <= s
           || (fr_stripe_index == s && fr_beats_taken < stripe_pixels(s)) || fr_stripe_index < s
           || (hr_stripe_index == s && hr_beats_taken < stripe_pixels(s) / 4) || hr_stripe_index < s)
      @(posedge clk);
    repeat (DRAIN_CYCLES) @(posedge clk);
    check_status(32'h0);
  endtask

  task automatic expect_no_beat(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (fr_ready !== 1'b0 || hr_ready !== 1'b0)
        fail($sformatf("fr_ready %b hr_ready %b with ENABLE at 0 and no stripe started on either stream", fr_ready, hr_ready));
    end
  endtask

  // Stripe 1 has started on one stream when ENABLE falls: its hr_sos and first rows are taken (full_late), or
  // its fr_sos is held for a half-resolution stream that lags. It must pair and come out whole with ENABLE at 0.
  task automatic run_enable_cleared(input bit full_late);
    for (int s = 0; s < 3; s++) plan_stripe(s, s + 1);
    if (full_late) begin
      fr_release[1] = 1'b0;
      stripe_hr_free[1] = 1'b1;
    end else begin
      hr_release[1] = 1'b0;
    end
    program_release[2] = 1'b0;
    program_enable[2] = 1'b0;
    fr_release[2] = 1'b0;
    start_streams();

    if (full_late) begin
      while (fr_beats_taken < stripe_pixels(0) || hr_stripe_index < 1 || hr_beats_taken < 2 * HALF_WIDTH) @(posedge clk);
      clear_enable(32'h0);
      fr_release[1] = 1'b1;
    end else begin
      while (!committed[1] || !start_taken(1'b1, 1)) @(posedge clk);
      clear_enable(CTRL_COMMIT);
      hr_release[1] = 1'b1;
    end
    expect_start_taken(full_late, 1);
    wait_stripe_done(1);

    // both streams offer stripe 2, which neither has started
    fr_release[2] = 1'b1;
    program_release[2] = 1'b1;
    while (!committed[2] || fr_valid !== 1'b1 || hr_valid !== 1'b1) @(posedge clk);
    expect_no_beat(1000 * SLOT_CYCLES);
    read_expect(ADDR_STATUS, STATUS_COMMIT_PENDING);
    write_ok(ADDR_CTRL, CTRL_ENABLE);

    finish_streams(32'h0);
  endtask

  task automatic run_enable_between_starts();
    load_scene(0, "h16_plane");
    load_scene(1, "h32_slant");
    load_scene(2, "h16_flat");
    run_enable_cleared(1'b1);
  endtask

  task automatic run_enable_held_start();
    load_scene(0, "h16_ends");
    load_scene(1, "h32_edges");
    load_scene(2, "h16_reset");
    run_enable_cleared(1'b0);
  endtask

  // A write that meets a core reset must end, and the reset must leave no trace of it.
  task automatic reset_during_write(input int width, input int phase);
    logic [31:0] data;
    bit error;
    bit abandoned;
    apb_lock();
    fork
      apb_access(1'b1, ADDR_P1, 32'h5A, data, error, abandoned);
      begin
        repeat (phase) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        repeat (width) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end
    join
    apb_unlock();
    if (abandoned) fail("write abandoned without presetn");
    if (phase * period_ns < pclk_ns / 2.0 && !error)
      fail($sformatf("write met by a %0d-cycle core reset before its request ended without apb_pslverr", width));
    while (rst_n !== 1'b1) @(posedge clk);
    wait_core_ready();
    read_expect(ADDR_P1, STAGED_RESET[1]);
    read_expect(ADDR_CTRL, 32'h0);
  endtask

  // An access in the first pclk cycle after rst_n rises meets the core still in reset.
  task automatic access_after_reset(input int width);
    logic [31:0] data;
    bit error;
    bit abandoned;
    apb_lock();
    core_reset_pulse(width);
    @(negedge pclk);
    apb_access(1'b1, ADDR_HEIGHT, 32'd32, data, error, abandoned);
    if (!error) fail($sformatf("write right after a %0d-cycle core reset ended without apb_pslverr", width));
    repeat (26) @(posedge clk);
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    apb_access(1'b0, ADDR_CAPABILITY, 32'h0, data, error, abandoned);
    if (error || data !== CAPABILITY_VALUE)
      fail($sformatf("read 26 clk and 3 pclk cycles after a %0d-cycle core reset did not end normally", width));
    apb_unlock();
    read_expect(ADDR_HEIGHT, STAGED_RESET[0]);
  endtask

  task automatic run_reset_pulses();
    int widths [3] = '{1, 5, 30};
    int phases [7] = '{2, 6, 12, 15, 19, 26, 36};
    bit error;

    foreach (widths[w]) begin
      foreach (phases[p]) reset_during_write(widths[w], phases[p]);
      access_after_reset(widths[w]);
    end

    // accesses while the core is held in reset
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (40) @(posedge clk);
    apb_write(ADDR_HEIGHT, 32'd32, error);
    if (!error) fail("write during a core reset ended without apb_pslverr");
    apb_write(ADDR_FOCUS, 32'h11, error);
    if (!error) fail("FOCUS write during a core reset ended without apb_pslverr");
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    wait_core_ready();
    read_expect(ADDR_HEIGHT, STAGED_RESET[0]);
    read_expect(ADDR_FOCUS, 32'h0);
    check_status(32'h0);
  endtask

  // A core reset that falls after the acknowledge must not change the answer that the bridge still has to
  // take, so a normal end must carry the register's value and an error answer must end with apb_pslverr.
  task automatic cut_capability_access(input bit write, input real delay_ns, output bit error, output bit cut);
    logic [31:0] data;
    bit abandoned;
    realtime setup_edge;
    realtime taken;

    write_ok(ADDR_CTRL, CTRL_ENABLE);
    apb_lock();
    @(posedge pclk);
    setup_edge = $realtime;
    fork
      begin
        @(negedge pclk);
        apb_access(write, ADDR_CAPABILITY, 32'hFFFF_FFFF, data, error, abandoned);
        taken = $realtime - 1.5 * pclk_ns;
      end
      begin
        #(delay_ns);
        rst_n = 1'b0;
        #(3.0 * period_ns);
        rst_n = 1'b1;
      end
    join
    apb_unlock();

    if (abandoned) fail("access to CAPABILITY abandoned without presetn");
    cut = setup_edge + delay_ns < taken;
    if (write && !error)
      fail($sformatf("write to CAPABILITY cut %0.1f ns after its setup edge ended without apb_pslverr", delay_ns));
    if (!write && !error && data !== CAPABILITY_VALUE)
      fail($sformatf("read of CAPABILITY cut %0.1f ns after its setup edge ended normally with 0x%08h, expected 0x%08h",
                     delay_ns, data, CAPABILITY_VALUE));

    wait_core_ready();
    read_expect(ADDR_CAPABILITY, CAPABILITY_VALUE);
  endtask

  task automatic run_ack_reset_cut();
    int normal_cut = 0;
    int error_cut = 0;
    bit error;
    bit cut;

    for (int step = 0; step <= 75; step++) begin
      cut_capability_access(1'b0, 0.4 * step, error, cut);
      if (cut && !error) normal_cut++;
      if (cut && error) error_cut++;
    end
    for (int step = 0; step <= 75; step++) cut_capability_access(1'b1, 0.4 * step, error, cut);

    $display("ack_reset_cut: %0d cut reads ended normally, %0d with apb_pslverr", normal_cut, error_cut);
    if (normal_cut == 0) fail("no read ended normally with the core reset falling before its data were taken");
    if (error_cut == 0) fail("no read ended with apb_pslverr under the core reset");
  endtask

  // The request rises at the first pclk edge of the access phase and the core acknowledges at its fourth clk
  // edge after that, so every cut point lies within three clk periods of the request rising.
  task automatic run_stale_request();
    real step_ns = 0.025;
    int points = 0;
    int landed = 0;
    int error_cut = 0;
    logic [31:0] data;
    bit error;
    bit abandoned;

    for (real offset = step_ns; offset < 3.0 * period_ns; offset += step_ns) begin
      apb_lock();
      fork
        apb_access(1'b1, ADDR_HEIGHT, 32'd100, data, error, abandoned);
        begin
          repeat (2) @(posedge pclk);
          #(offset);
          rst_n = 1'b0;
          #0.2;
          rst_n = 1'b1;
        end
      join
      apb_unlock();
      if (abandoned) fail("HEIGHT write abandoned without presetn");
      points++;
      if (error) error_cut++;

      wait_core_ready();
      read_ok(ADDR_HEIGHT, data);
      if (data !== STAGED_RESET[0]) begin
        $display("ERROR: HEIGHT write cut %0.2f ns after its request rose reads %0d after the core reset (apb_pslverr %0b)",
                 offset, data, error);
        landed++;
        write_ok(ADDR_HEIGHT, STAGED_RESET[0]);
      end
    end

    $display("stale_request: %0d cut points, %0d writes ended with apb_pslverr, %0d landed after the reset",
             points, error_cut, landed);
    if (landed != 0) fail($sformatf("%0d of %0d cut HEIGHT writes took effect after the core reset", landed, points));
  endtask

  task automatic run_registers();
    logic [11:0] unlisted [6] = '{12'h034, 12'h040, 12'h0FC, 12'h200, 12'h7FC, 12'hFFC};
    logic [11:0] misaligned [4] = '{12'h001, 12'h012, 12'h103, 12'h02E};

    // reset values
    read_expect(ADDR_CAPABILITY, CAPABILITY_VALUE);
    read_expect(ADDR_CTRL, 32'h0);
    read_expect(ADDR_STATUS, 32'h0);
    read_expect(ADDR_ERROR, 32'h0);
    for (int i = 0; i < 8; i++) read_expect(ADDR_HEIGHT + 12'(4 * i), STAGED_RESET[i]);
    read_expect(ADDR_STRIPES_DONE, 32'h0);
    for (int i = 0; i < 64; i++) read_expect(ADDR_FOCUS + 12'(4 * i), 32'h0);

    // read data held between accesses
    read_expect(ADDR_CAPABILITY, CAPABILITY_VALUE);
    repeat (8) begin
      @(negedge pclk);
      if (apb_prdata !== CAPABILITY_VALUE)
        fail($sformatf("apb_prdata 0x%08h between accesses, expected the last read data 0x%08h", apb_prdata, CAPABILITY_VALUE));
    end

    // staged registers
    for (int i = 1; i < 8; i++) begin
      logic [11:0] address = ADDR_HEIGHT + 12'(4 * i);
      write_ok(address, 32'hFFFF_FFFF);
      read_expect(address, STAGED_MASK[i]);
      write_ok(address, 32'hA5A5_5A5A);
      read_expect(address, 32'hA5A5_5A5A & STAGED_MASK[i]);
      write_ok(address, STAGED_RESET[i]);
      read_expect(address, STAGED_RESET[i]);
    end
    for (int i = 0; i < 64; i++) write_ok(ADDR_FOCUS + 12'(4 * i), 32'hFFFF_FF00 | 32'((i * 37 + 11) % 256));
    for (int i = 0; i < 64; i++) read_expect(ADDR_FOCUS + 12'(4 * i), 32'((i * 37 + 11) % 256));

    // HEIGHT range
    write_ok(ADDR_HEIGHT, 32'hFFFF_E010);
    read_expect(ADDR_HEIGHT, 32'd16);
    write_ok(ADDR_HEIGHT, 32'd4096);
    read_expect(ADDR_HEIGHT, 32'd4096);
    write_error(ADDR_HEIGHT, 32'd4098);
    write_error(ADDR_HEIGHT, 32'd14);
    write_error(ADDR_HEIGHT, 32'd0);
    write_error(ADDR_HEIGHT, 32'd33);
    write_error(ADDR_HEIGHT, 32'd4095);
    read_expect(ADDR_HEIGHT, 32'd4096);
    write_ok(ADDR_HEIGHT, 32'd64);
    read_expect(ADDR_HEIGHT, 32'd64);

    // CTRL and ERROR
    write_ok(ADDR_CTRL, CTRL_ENABLE);
    read_expect(ADDR_CTRL, CTRL_ENABLE);
    write_ok(ADDR_CTRL, 32'hFFFF_FFFC);
    read_expect(ADDR_CTRL, 32'h0);
    write_ok(ADDR_ERROR, 32'hFFFF_FFFF);
    read_expect(ADDR_ERROR, 32'h0);

    // read-only registers
    write_error(ADDR_CAPABILITY, 32'h0);
    write_error(ADDR_STATUS, 32'hF);
    write_error(ADDR_STRIPES_DONE, 32'h1234);
    read_expect(ADDR_CAPABILITY, CAPABILITY_VALUE);
    read_expect(ADDR_STATUS, 32'h0);
    read_expect(ADDR_STRIPES_DONE, 32'h0);

    // unlisted and misaligned addresses
    foreach (unlisted[i]) begin
      read_error(unlisted[i]);
      write_error(unlisted[i], 32'hFFFF_FFFF);
    end
    foreach (misaligned[i]) begin
      read_error(misaligned[i]);
      write_error(misaligned[i], 32'd32);
    end
    read_expect(ADDR_HEIGHT, 32'd64);
    read_expect(ADDR_FOCUS, 32'd11);

    // pending commit without streams
    write_ok(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    read_expect(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    read_expect(ADDR_STATUS, STATUS_COMMIT_PENDING);
    write_ok(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    read_expect(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT);
    read_expect(ADDR_STATUS, STATUS_COMMIT_PENDING);
  endtask

  // MAIN
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    fr_valid = 1'b0;
    fr_left = 10'h0;
    fr_right = 10'h0;
    fr_sos = 1'b0;
    fr_stripe = 2'd0;
    hr_valid = 1'b0;
    hr_left = 10'h0;
    hr_right = 10'h0;
    hr_sos = 1'b0;
    hr_stripe = 2'd0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'h0;

    stripe_count = 0;
    reject_check_stripe = -1;
    fr_gaps = 1'b0;
    hr_gaps = 1'b0;
    lead_both = 1'b0;
    lockstep = 1'b0;
    out_stalls = 1'b0;
    fr_stripe_index = 0;
    fr_beats_taken = 0;
    hr_stripe_index = 0;
    hr_beats_taken = 0;
    streams_started = 1'b0;
    cycle = 0;
    check_stripe = 0;
    check_pixel = 0;
    resume_stripe = -1;
    outputs_done = 1'b1;
    idle_cycles = 0;
    beat_count = 0;
    first_beat_cycle = 0;
    last_beat_cycle = 0;
    out_ready = 1'b1;
    ready_hold = 0;
    ready_level = 1'b1;
    hold_pending = 1'b0;
    held_data = 32'h0;
    reset_settled = 1'b0;
    stripes_done_expected = 0;
    apb_locked = 1'b0;
    for (int s = 0; s < MAX_STRIPES; s++) begin
      stripe_first_cycle[s] = 0;
      stripe_last_cycle[s] = 0;
    end

    period_ns = 0.6896;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns <= 0.0) fail("period_ns must be positive");
    pclk_ns = 5.0;
    void'($value$plusargs("pclk_ns=%f", pclk_ns));
    if (pclk_ns <= 0.0) fail("pclk_ns must be positive");
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    fr_random = xorshift(seed ^ 32'h1F2E_3D4C);
    hr_random = xorshift(seed ^ 32'h5B6A_7988);
    out_random = xorshift(seed ^ 32'h0C1D_2E3F);
    $display("dpd_tb: test %s seed %0d period %0.4f ns pclk %0.3f ns", test_name, seed, period_ns, pclk_ns);

    power_on_reset();

    case (test_name)
      "workload": run_workload();
      "stalls": run_stalls();
      "heights": run_heights();
      "flush": run_flush();
      "core_reset": run_core_reset();
      "reset_pairing": run_reset_pairing();
      "missing_sos": run_missing_sos();
      "hr_valid": run_hr_valid();
      "lost_fr_start": run_lost_fr_start();
      "lockstep_late": run_lockstep_late();
      "reset_pulses": run_reset_pulses();
      "registers": run_registers();
      "ack_reset_cut": run_ack_reset_cut();
      "stale_request": run_stale_request();
      "enable_between_starts": run_enable_between_starts();
      "enable_held_start": run_enable_held_start();
      "lost_starts": run_lost_starts(1'b0);
      "lost_starts_both": run_lost_starts(1'b1);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Some simulators run this block on after a fail() called from it, so the verdict is printed only without one.
    $display("dpd_tb: %0d beats checked in %0d cycles", beat_count, cycle);
    if (!bench_failed) $display("BENCH PASS");
    $finish;
  end

endmodule
