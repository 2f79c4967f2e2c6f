`timescale 1ns / 1ps

module dpd_output_tb #(
  parameter int LATENCY = 60
);

  localparam int WIDTH = 512;
  localparam int HEIGHT = 16;
  localparam int STRIPES = 4;

  // CLOCK AND RESET
  logic   clk = 1'b0;
  logic   core_rst = 1'b1;
  longint cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT
  logic        fs_go = 1'b0;
  wire         out_space_ok;
  logic        fl_go = 1'b0;
  logic        fl_valid = 1'b0;
  logic [8:0]  fl_x = '0;
  logic [11:0] fl_y = '0;
  logic        fl_ctx = 1'b0;
  logic [7:0]  fl_disp = '0;
  logic [7:0]  fl_conf = '0;
  logic        fl_first = 1'b0;
  logic        fl_last_col = 1'b0;
  logic        fl_last = 1'b0;
  logic        ctx0_table = 1'b0;
  logic        ctx1_table = 1'b1;
  wire         tab_sel;
  wire [5:0]   tab_index;
  logic [7:0]  tab_lo;
  logic [7:0]  tab_hi;
  wire         stripe_start;
  wire         stripe_start_table;
  wire         stripe_done;
  wire         out_valid_q;
  logic        out_ready = 1'b0;
  wire [31:0]  out_data;

  dpd_output dut (
    .clk                (clk),
    .core_rst           (core_rst),
    .fs_go              (fs_go),
    .out_space_ok       (out_space_ok),
    .fl_go              (fl_go),
    .fl_valid           (fl_valid),
    .fl_x               (fl_x),
    .fl_y               (fl_y),
    .fl_ctx             (fl_ctx),
    .fl_disp            (fl_disp),
    .fl_conf            (fl_conf),
    .fl_first           (fl_first),
    .fl_last_col        (fl_last_col),
    .fl_last            (fl_last),
    .ctx0_table         (ctx0_table),
    .ctx1_table         (ctx1_table),
    .tab_sel            (tab_sel),
    .tab_index          (tab_index),
    .tab_lo             (tab_lo),
    .tab_hi             (tab_hi),
    .stripe_start       (stripe_start),
    .stripe_start_table (stripe_start_table),
    .stripe_done        (stripe_done),
    .out_valid_q        (out_valid_q),
    .out_ready          (out_ready),
    .out_data           (out_data)
  );

  // FOCUS TABLES
  logic [7:0] focus [2][64];
  bit         stripe_copy [STRIPES] = '{1'b0, 1'b1, 1'b1, 1'b0};

  always @(posedge clk) begin
    tab_lo <= focus[tab_sel][tab_index];
    tab_hi <= focus[tab_sel][(tab_index == 6'd63) ? 6'd63 : tab_index + 6'd1];
  end

  // SLOTS
  typedef struct {
    longint fl_cycle;
    bit     valid;
    int     stripe;
    int     x;
    int     y;
    int     disp;
    int     conf;
    bit     first;
    bit     last_col;
    bit     last;
  } slot_t;

  typedef struct {
    logic [31:0] data;
    bit          last;
  } beat_t;

  typedef struct {
    longint cycle;
    bit     copy;
  } start_t;

  slot_t  slots [$];
  beat_t  beats [$];
  start_t starts [$];
  longint push_cycles [$];
  int     next_stripe = 0;
  int     next_x = 0;
  int     next_y = 0;
  bit     all_issued = 1'b0;

  function automatic slot_t make_slot(longint fl_cycle);
    slot_t slot;
    slot.fl_cycle = fl_cycle;
    slot.valid = ($urandom_range(0, 9) != 0) && (next_stripe < STRIPES);
    slot.disp = $urandom_range(0, 252);
    slot.conf = $urandom_range(0, 255);
    slot.stripe = next_stripe;
    slot.x = next_x;
    slot.y = next_y;
    if (slot.valid) begin
      slot.first = (next_x == 0 && next_y == 0);
      slot.last_col = (next_x == WIDTH - 1);
      slot.last = (next_x == WIDTH - 1 && next_y == HEIGHT - 1);
      next_x++;
      if (next_x == WIDTH) begin
        next_x = 0;
        next_y++;
      end
      if (next_y == HEIGHT) begin
        next_y = 0;
        next_stripe++;
      end
    end else begin
      slot.stripe = 0;
      slot.first = 1'($urandom);
      slot.last_col = 1'($urandom);
      slot.last = 1'($urandom);
    end
    return slot;
  endfunction

  function automatic int blur(bit copy, int disp);
    int i = disp >> 2;
    int f = disp & 3;
    int i_next = (i == 63) ? 63 : i + 1;
    return (focus[copy][i] * (4 - f) + focus[copy][i_next] * f) >> 2;
  endfunction

  // INTAKE
  // A slot starts from the registered out_space_ok at least four cycles after the last one.
  int     intake_gap_percent = 0;
  longint last_start = -100;
  longint stalls = 0;
  bit     count_stalls = 1'b0;

  always @(posedge clk) begin
    fs_go <= 1'b0;
    if (!core_rst && !all_issued && cycle + 1 - last_start >= 4) begin
      if ($urandom_range(0, 99) < intake_gap_percent) begin
        // idle this cycle
      end else if (!out_space_ok) begin
        if (count_stalls) begin
          stalls++;
        end
      end else begin
        fs_go <= 1'b1;
        last_start = cycle + 1;
        slots.push_back(make_slot(cycle + 1 + LATENCY));
        if (next_stripe == STRIPES) begin
          all_issued = 1'b1;
        end
      end
    end
  end

  // FILTER SIDE
  always @(posedge clk) begin
    fl_go <= 1'b0;
    if (slots.size() != 0 && slots[0].fl_cycle == cycle + 1) begin
      automatic slot_t slot = slots.pop_front();
      automatic bit copy = stripe_copy[slot.stripe];
      automatic bit ctx = slot.stripe[0];
      fl_go <= 1'b1;
      fl_valid <= slot.valid;
      fl_x <= 9'(slot.x);
      fl_y <= 12'(slot.y);
      fl_ctx <= ctx;
      fl_disp <= 8'(slot.disp);
      fl_conf <= 8'(slot.conf);
      fl_first <= slot.first;
      fl_last_col <= slot.last_col;
      fl_last <= slot.last;
      if (slot.valid) begin
        beat_t beat;
        if (ctx) begin
          ctx1_table <= copy;
        end else begin
          ctx0_table <= copy;
        end
        beat.data = {6'd0, slot.last_col, slot.first, 8'(slot.conf), 8'(slot.disp), 8'(blur(copy, slot.disp))};
        beat.last = slot.last;
        beats.push_back(beat);
        push_cycles.push_back(cycle + 6);
        if (slot.first) begin
          start_t start;
          start.cycle = cycle + 7;
          start.copy = copy;
          starts.push_back(start);
        end
      end
    end
  end

  // OUTPUT CHECKS
  int          errors = 0;
  int          taken = 0;
  int          occupancy = 0;
  int          most_held = 0;
  bit          done_expected = 1'b0;
  bit          was_waiting = 1'b0;
  logic [31:0] waiting_data;

  always @(posedge clk) begin
    if (!core_rst) begin
      // occupancy as seen from the outside: beats pushed and not yet taken
      while (push_cycles.size() != 0 && push_cycles[0] == cycle) begin
        void'(push_cycles.pop_front());
        occupancy++;
      end
      if (stripe_done !== done_expected) begin
        $display("ERROR: stripe_done %b, expected %b at cycle %0d", stripe_done, done_expected, cycle);
        errors++;
      end
      done_expected = 1'b0;

      if (stripe_start) begin
        if (starts.size() == 0) begin
          $display("ERROR: unexpected stripe_start at cycle %0d", cycle);
          errors++;
        end else begin
          automatic start_t start = starts.pop_front();
          if (start.cycle != cycle || start.copy != stripe_start_table) begin
            $display("ERROR: stripe_start at cycle %0d copy %b, expected cycle %0d copy %b", cycle, stripe_start_table, start.cycle, start.copy);
            errors++;
          end
        end
      end

      if (was_waiting && (!out_valid_q || out_data !== waiting_data)) begin
        $display("ERROR: beat changed or withdrawn while waiting at cycle %0d", cycle);
        errors++;
      end

      if (out_valid_q && out_ready) begin
        if (beats.size() == 0) begin
          $display("ERROR: unexpected beat %h at cycle %0d", out_data, cycle);
          errors++;
        end else begin
          automatic beat_t beat = beats.pop_front();
          if (out_data !== beat.data) begin
            $display("ERROR: beat %0d is %h, expected %h", taken, out_data, beat.data);
            errors++;
          end
          done_expected = beat.last;
        end
        taken++;
        occupancy--;
      end
      if (occupancy > most_held) begin
        most_held = occupancy;
      end
      if (occupancy > int'(dut.DEPTH)) begin
        $display("ERROR: %0d beats held, FIFO depth %0d, at cycle %0d", occupancy, dut.DEPTH, cycle);
        errors++;
      end
      was_waiting = out_valid_q && !out_ready;
      waiting_data = out_data;

      if (errors > 20) begin
        $display("UNIT FAIL: too many errors");
        $fatal(1);
      end
    end
  end

  // SEQUENCE
  initial begin
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 64; i++) begin
        focus[c][i] = 8'($urandom);
      end
    end
    focus[0][63] = 8'd255;
    focus[1][63] = 8'd0;
    repeat (5) @(posedge clk);
    core_rst <= 1'b0;

    // stripe 0: output always ready, slots back to back, no stall allowed
    out_ready <= 1'b1;
    repeat (20) @(posedge clk);
    count_stalls = 1'b1;
    wait (next_stripe == 1);
    count_stalls = 1'b0;
    if (stalls != 0) begin
      $display("ERROR: the FIFO held back %0d slots with the output always ready", stalls);
      errors++;
    end

    // stripe 1: random ready
    while (next_stripe == 1) begin
      @(posedge clk);
      out_ready <= ($urandom_range(0, 1) == 1);
    end

    // stripe 2: long stretches without ready, random intake gaps
    intake_gap_percent = 30;
    while (next_stripe == 2) begin
      out_ready <= 1'b0;
      repeat ($urandom_range(50, 400)) @(posedge clk);
      out_ready <= 1'b1;
      repeat ($urandom_range(1, 200)) @(posedge clk);
    end

    // stripe 3: ready again, then drain
    intake_gap_percent = 10;
    out_ready <= 1'b1;
    wait (all_issued);
    repeat (LATENCY + 50) @(posedge clk);

    if (beats.size() != 0 || starts.size() != 0) begin
      $display("ERROR: %0d beats and %0d stripe starts missing", beats.size(), starts.size());
      errors++;
    end
    if (taken != STRIPES * WIDTH * HEIGHT) begin
      $display("ERROR: %0d beats taken, expected %0d", taken, STRIPES * WIDTH * HEIGHT);
      errors++;
    end
    $display("latency %0d, depth %0d, most beats held %0d, beats %0d", LATENCY, dut.DEPTH, most_held, taken);
    if (errors != 0) begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
