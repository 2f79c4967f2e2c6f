`ifndef DPD_LANES
`define DPD_LANES 16
`endif

module dpd_regs_tb;

  localparam int LANES = `DPD_LANES;
  localparam logic [31:0] CAPABILITY = (LANES == 8) ? 32'h0120_4008 : 32'h0120_4010;

  // CLOCKS
  // pclk runs 5.67 times slower than clk and drifts against it.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #3 clk = ~clk;
  always #17 pclk = ~pclk;

  // RESETS
  // The stand-in for the top stretches the core reset by 24 cycles after its synchroniser.
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic rst_n_sync;
  logic prst_n;
  logic core_rst;
  int   stretch = 0;

  dpd_reset_sync u_core_reset (.clk (clk), .rst_n_in (rst_n), .scan_mode (1'b0), .rst_n_out (rst_n_sync));
  dpd_reset_sync u_apb_reset (.clk (pclk), .rst_n_in (presetn), .scan_mode (1'b0), .rst_n_out (prst_n));

  always @(posedge clk) begin
    if (!rst_n_sync) begin
      stretch <= 0;
    end else if (stretch < 24) begin
      stretch <= stretch + 1;
    end
  end

  assign core_rst = !rst_n_sync || (stretch < 24);

  // DUT
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_err;
  logic        core_active;

  logic        enable;
  logic        push_go = 1'b0;
  logic [1:0]  push_stripe = '0;
  logic [13:0] push_base = '0;
  logic [12:0] push_h;
  logic [1:0]  q_count;
  logic [1:0]  q_stripe;
  logic [13:0] q_base;
  logic [12:0] q_h;
  logic        pair_go = 1'b0;
  logic        pair_ctx = 1'b0;
  logic        drop_go = 1'b0;
  logic        fine_active = 1'b0;
  logic        coarse_active = 1'b0;
  logic        err_fr_dropped = 1'b0;
  logic        err_hr_dropped = 1'b0;
  logic        err_sos_misplaced = 1'b0;
  logic        err_parity = 1'b0;
  logic        stripe_start = 1'b0;
  logic        stripe_start_table = 1'b0;
  logic        stripe_done = 1'b0;
  logic        tab_sel = 1'b0;
  logic [5:0]  tab_index = '0;
  logic [7:0]  tab_lo;
  logic [7:0]  tab_hi;
  logic [12:0] ctx0_h;
  logic [7:0]  ctx0_p1;
  logic [7:0]  ctx0_p2;
  logic [7:0]  ctx0_p2_edge;
  logic [9:0]  ctx0_edge_thresh;
  logic [7:0]  ctx0_conf_gain;
  logic [9:0]  ctx0_filt_edge;
  logic [7:0]  ctx0_filt_conf;
  logic        ctx0_table;
  logic [12:0] ctx1_h;
  logic [7:0]  ctx1_p1;
  logic [7:0]  ctx1_p2;
  logic [7:0]  ctx1_p2_edge;
  logic [9:0]  ctx1_edge_thresh;
  logic [7:0]  ctx1_conf_gain;
  logic [9:0]  ctx1_filt_edge;
  logic [7:0]  ctx1_filt_conf;
  logic        ctx1_table;

  dpd_apb_bridge u_bridge (
    .pclk        (pclk),
    .prst_n      (prst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_err     (ack_err),
    .core_active (core_active)
  );

  dpd_regs #(
    .LANES (LANES)
  ) u_regs (.*);

  // GUARD INSTANCE
  // A second copy takes its request from the bench, so that the request can stay high across a core reset.
  logic        guard_req = 1'b0;
  logic        guard_write = 1'b0;
  logic [11:0] guard_addr = '0;
  logic [31:0] guard_wdata = '0;
  logic        guard_ack;
  logic [31:0] guard_rdata;
  logic        guard_err;
  logic        guard_active;

  dpd_regs #(
    .LANES (LANES)
  ) u_guard (
    .clk                (clk),
    .core_rst           (core_rst),
    .req                (guard_req),
    .req_write          (guard_write),
    .req_addr           (guard_addr),
    .req_wdata          (guard_wdata),
    .ack                (guard_ack),
    .ack_rdata          (guard_rdata),
    .ack_err            (guard_err),
    .core_active        (guard_active),
    .enable             (),
    .push_go            (1'b0),
    .push_stripe        (2'd0),
    .push_base          (14'd0),
    .push_h             (),
    .q_count            (),
    .q_stripe           (),
    .q_base             (),
    .q_h                (),
    .pair_go            (1'b0),
    .pair_ctx           (1'b0),
    .drop_go            (1'b0),
    .fine_active        (1'b0),
    .coarse_active      (1'b0),
    .err_fr_dropped     (1'b0),
    .err_hr_dropped     (1'b0),
    .err_sos_misplaced  (1'b0),
    .err_parity         (1'b0),
    .stripe_start       (1'b0),
    .stripe_start_table (1'b0),
    .stripe_done        (1'b0),
    .tab_sel            (1'b0),
    .tab_index          (6'd0),
    .tab_lo             (),
    .tab_hi             (),
    .ctx0_h             (),
    .ctx0_p1            (),
    .ctx0_p2            (),
    .ctx0_p2_edge       (),
    .ctx0_edge_thresh   (),
    .ctx0_conf_gain     (),
    .ctx0_filt_edge     (),
    .ctx0_filt_conf     (),
    .ctx0_table         (),
    .ctx1_h             (),
    .ctx1_p1            (),
    .ctx1_p2            (),
    .ctx1_p2_edge       (),
    .ctx1_edge_thresh   (),
    .ctx1_conf_gain     (),
    .ctx1_filt_edge     (),
    .ctx1_filt_conf     (),
    .ctx1_table         ()
  );

  // FAILURES
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0t: %s", $time, text);
  endtask

  // APB MASTER
  logic [31:0] read_data;
  bit          read_err;
  bit          ack_seen = 1'b0;

  always @(posedge clk) begin
    if (ack) begin
      ack_seen <= 1'b1;
    end
  end

  // Stimulus changes and outputs are sampled on falling edges, away from the registers' edges.
  task automatic apb(input bit write, input logic [11:0] addr, input logic [31:0] data);
    int waits;
    @(negedge pclk);
    ack_seen <= 1'b0;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= data;
    @(negedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(negedge pclk);
      waits++;
    end while (!apb_pready && waits < 400);
    if (!apb_pready) begin
      fail($sformatf("access to 0x%03x never ends", addr));
    end
    read_data = apb_prdata;
    read_err = apb_pslverr;
    if (apb_pready && !read_err && !ack_seen) begin
      fail($sformatf("access to 0x%03x ended without an error but was never acknowledged", addr));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_ok(input logic [11:0] addr, input logic [31:0] data);
    apb(1'b1, addr, data);
    if (read_err) begin
      fail($sformatf("write 0x%08x to 0x%03x ended with pslverr", data, addr));
    end
  endtask

  task automatic write_err(input logic [11:0] addr, input logic [31:0] data);
    apb(1'b1, addr, data);
    if (!read_err) begin
      fail($sformatf("write 0x%08x to 0x%03x did not end with pslverr", data, addr));
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] expected);
    apb(1'b0, addr, 32'd0);
    if (read_err) begin
      fail($sformatf("read of 0x%03x ended with pslverr", addr));
    end else if (read_data !== expected) begin
      fail($sformatf("read of 0x%03x gave 0x%08x, expected 0x%08x", addr, read_data, expected));
    end
  endtask

  task automatic read_err_expect(input logic [11:0] addr);
    apb(1'b0, addr, 32'd0);
    if (!read_err || read_data !== 32'd0) begin
      fail($sformatf("read of 0x%03x gave 0x%08x err %0d, expected an error with 0", addr, read_data, read_err));
    end
  endtask

  // CORE-SIDE PULSES
  task automatic pulse(input int which);
    @(negedge clk);
    case (which)
      0: err_fr_dropped <= 1'b1;
      1: err_hr_dropped <= 1'b1;
      2: err_sos_misplaced <= 1'b1;
      3: err_parity <= 1'b1;
      default: stripe_done <= 1'b1;
    endcase
    @(negedge clk);
    err_fr_dropped <= 1'b0;
    err_hr_dropped <= 1'b0;
    err_sos_misplaced <= 1'b0;
    err_parity <= 1'b0;
    stripe_done <= 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic push(input int stripe, input int base);
    @(negedge clk);
    push_go <= 1'b1;
    push_stripe <= 2'(stripe);
    push_base <= 14'(base);
    @(negedge clk);
    push_go <= 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic pop(input bit pair, input bit ctx);
    @(negedge clk);
    pair_go <= pair;
    drop_go <= !pair;
    pair_ctx <= ctx;
    @(negedge clk);
    pair_go <= 1'b0;
    drop_go <= 1'b0;
    repeat (2) @(negedge clk);
  endtask

  task automatic start_stripe(input bit table_copy);
    @(negedge clk);
    stripe_start <= 1'b1;
    stripe_start_table <= table_copy;
    @(negedge clk);
    stripe_start <= 1'b0;
    repeat (2) @(negedge clk);
  endtask

  // TABLE MODEL
  logic [7:0] table_model [2][64];

  task automatic check_table_port(input bit copy);
    for (int i = 0; i < 64; i++) begin
      @(negedge clk);
      tab_sel <= copy;
      tab_index <= 6'(i);
      @(negedge clk);
      if (tab_lo !== table_model[copy][i] || tab_hi !== table_model[copy][(i == 63) ? 63 : i + 1]) begin
        fail($sformatf("table %0d entry %0d reads %0d/%0d, expected %0d/%0d", copy, i, tab_lo, tab_hi, table_model[copy][i], table_model[copy][(i == 63) ? 63 : i + 1]));
      end
    end
  endtask

  task automatic write_table(input bit copy, input int seed);
    for (int i = 0; i < 64; i++) begin
      table_model[copy][i] = 8'((i * 7 + seed * 31) & 255);
      write_ok(12'h100 + 12'(4 * i), {24'hABCDEF, table_model[copy][i]});
    end
  endtask

  // GUARD REQUESTS
  task automatic guard_raise(input bit write, input logic [11:0] addr, input logic [31:0] data);
    @(negedge clk);
    guard_write <= write;
    guard_addr <= addr;
    guard_wdata <= data;
    guard_req <= 1'b1;
  endtask

  task automatic guard_access(input bit write, input logic [11:0] addr, input logic [31:0] data);
    int waits = 0;
    guard_raise(write, addr, data);
    do begin
      @(negedge clk);
      waits++;
    end while (!guard_ack && waits < 10);
    if (!guard_ack) begin
      fail($sformatf("guard request to 0x%03x never acknowledged", addr));
    end
  endtask

  task automatic guard_release();
    int waits = 0;
    @(negedge clk);
    guard_req <= 1'b0;
    do begin
      @(negedge clk);
      waits++;
    end while (guard_ack && waits < 10);
    if (guard_ack) begin
      fail("guard acknowledge stays high after the request fell");
    end
  endtask

  // While the request from before the reset stays high, the core must neither take it nor report itself active,
  // and the last answer must stay as it was.
  task automatic guard_stale_check(input logic [31:0] rdata, input bit err);
    int after = 0;
    while (after < 12) begin
      @(negedge clk);
      if (!core_rst) begin
        after++;
      end
      if (guard_ack !== 1'b0 || guard_active !== 1'b0) begin
        fail($sformatf("stale request: ack %b core_active %b %0s core_rst", guard_ack, guard_active, core_rst ? "during" : "after"));
      end
      if (guard_rdata !== rdata || guard_err !== err) begin
        fail($sformatf("stale request: answer 0x%08x err %b, expected 0x%08x err %b", guard_rdata, guard_err, rdata, err));
      end
    end
  endtask

  task automatic guard_wake_check(input logic [31:0] rdata, input bit err);
    repeat (3) @(negedge clk);
    if (guard_active !== 1'b1 || guard_ack !== 1'b0) begin
      fail($sformatf("after the stale request fell: core_active %b ack %b", guard_active, guard_ack));
    end
    if (guard_rdata !== rdata || guard_err !== err) begin
      fail($sformatf("after the stale request fell: answer 0x%08x err %b, expected 0x%08x err %b", guard_rdata, guard_err, rdata, err));
    end
  endtask

  // RESET VALUES
  localparam int REGS = 13;
  logic [11:0] reg_addr [REGS] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030};
  logic [31:0] reg_reset [REGS] = '{CAPABILITY, 0, 0, 0, 64, 8, 32, 16, 64, 16, 32, 8, 0};
  logic [31:0] reg_mask [REGS] = '{0, 0, 0, 0, 32'h1FFE, 32'hFF, 32'hFF, 32'hFF, 32'h3FF, 32'hFF, 32'h3FF, 32'hFF, 0};

  task automatic check_reset_values();
    for (int r = 0; r < REGS; r++) begin
      read_expect(reg_addr[r], reg_reset[r]);
    end
    for (int i = 0; i < 64; i += 9) begin
      read_expect(12'h100 + 12'(4 * i), 32'd0);
    end
  endtask

  // TESTS
  logic [31:0] value;
  logic [31:0] shadow [REGS];
  int          normal_cut = 0;
  int          error_cut = 0;

  initial begin
    repeat (4) @(posedge pclk);
    rst_n <= 1'b1;
    presetn <= 1'b1;
    repeat (30) @(posedge clk);

    // Reset values
    check_reset_values();

    // Staged registers read back with their field widths
    for (int r = 4; r < 12; r++) begin
      value = $urandom;
      if (r == 4) begin
        value = {$urandom, 1'b0} % 4080 + 16;
        value[0] = 1'b0;
        value = value | 32'hFFFF_E000;
      end
      write_ok(reg_addr[r], value);
      shadow[r] = value & ((r == 4) ? 32'h1FFF : reg_mask[r]);
      read_expect(reg_addr[r], shadow[r]);
    end

    // Errors on the address and on read-only registers
    write_err(12'h000, 32'hFFFF_FFFF);
    write_err(12'h008, 32'hFFFF_FFFF);
    write_err(12'h030, 32'hFFFF_FFFF);
    write_err(12'h034, 32'h1);
    write_err(12'h006, 32'h1);
    read_err_expect(12'h034);
    read_err_expect(12'h0FC);
    read_err_expect(12'h200);
    read_err_expect(12'hFFC);
    read_err_expect(12'h101);
    read_err_expect(12'h012);
    read_expect(12'h000, CAPABILITY);

    // HEIGHT validity
    write_ok(12'h010, 32'd16);
    read_expect(12'h010, 32'd16);
    write_ok(12'h010, 32'd4096);
    read_expect(12'h010, 32'd4096);
    write_err(12'h010, 32'd17);
    write_err(12'h010, 32'd14);
    write_err(12'h010, 32'd4098);
    write_err(12'h010, 32'd0);
    write_err(12'h010, 32'h2000 | 32'd5);
    read_expect(12'h010, 32'd4096);
    write_ok(12'h010, 32'd32);
    shadow[4] = 32;

    // ERROR bits are set by pulses and cleared by writing 1
    for (int event_index = 0; event_index < 4; event_index++) begin
      pulse(event_index);
    end
    read_expect(12'h00C, 32'h0F);
    write_ok(12'h00C, 32'h05);
    read_expect(12'h00C, 32'h0A);
    write_ok(12'h00C, 32'hFFFF_FFFF);
    read_expect(12'h00C, 32'h00);

    // STATUS follows the intake
    fine_active <= 1'b1;
    read_expect(12'h008, 32'h04);
    coarse_active <= 1'b1;
    fine_active <= 1'b0;
    read_expect(12'h008, 32'h08);
    coarse_active <= 1'b0;

    // STRIPES_DONE counts
    for (int i = 0; i < 5; i++) begin
      pulse(4);
    end
    read_expect(12'h030, 32'd5);

    // A push without a commit carries the reset set
    write_ok(12'h004, 32'h1);
    read_expect(12'h004, 32'h1);
    if (push_h !== 13'd64) begin
      fail($sformatf("push_h %0d before a commit, expected 64", push_h));
    end
    push(1, 100);
    read_expect(12'h008, 32'h10);
    if (q_stripe !== 2'd1 || q_base !== 14'd100 || q_h !== 13'd64) begin
      fail("queue head does not hold the pushed stripe");
    end
    pop(1'b1, 1'b0);
    if (ctx0_h !== 13'd64 || ctx0_p1 !== 8'd8 || ctx0_p2 !== 8'd32 || ctx0_p2_edge !== 8'd16 || ctx0_edge_thresh !== 10'd64
        || ctx0_conf_gain !== 8'd16 || ctx0_filt_edge !== 10'd32 || ctx0_filt_conf !== 8'd8 || ctx0_table !== 1'b0) begin
      fail("context 0 does not hold the reset set");
    end

    // Table writes go to copy 1 while copy 0 is active
    write_table(1, 3);
    table_model[0] = '{default: 8'd0};
    for (int i = 0; i < 64; i += 7) begin
      read_expect(12'h100 + 12'(4 * i), {24'd0, table_model[1][i]});
    end

    // Commit: the staged set and the new table go with the next push
    write_ok(12'h004, 32'h3);
    read_expect(12'h004, 32'h3);
    read_expect(12'h008, 32'h01);
    write_ok(12'h004, 32'h3);
    if (push_h !== 13'(shadow[4])) begin
      fail($sformatf("push_h %0d with a commit pending, expected %0d", push_h, shadow[4]));
    end
    write_ok(12'h014, 32'h5A);
    shadow[5] = 32'h5A;
    push(2, 116);
    read_expect(12'h004, 32'h1);
    read_expect(12'h008, 32'h12);
    pop(1'b1, 1'b1);
    if (ctx1_h !== 13'(shadow[4]) || ctx1_p1 !== 8'(shadow[5]) || ctx1_p2 !== 8'(shadow[6]) || ctx1_p2_edge !== 8'(shadow[7])
        || ctx1_edge_thresh !== 10'(shadow[8]) || ctx1_conf_gain !== 8'(shadow[9]) || ctx1_filt_edge !== 10'(shadow[10])
        || ctx1_filt_conf !== 8'(shadow[11]) || ctx1_table !== 1'b1) begin
      fail("context 1 does not hold the committed set");
    end
    if (ctx0_h !== 13'd64 || ctx0_table !== 1'b0) begin
      fail("context 0 changed on a pairing into context 1");
    end
    check_table_port(1);
    check_table_port(0);

    // TABLE_BUSY: writes are rejected until the output stage starts a stripe with copy 1
    write_err(12'h100, 32'd99);
    read_expect(12'h00C, 32'h10);
    read_expect(12'h104, {24'd0, table_model[0][1]});
    start_stripe(1'b0);
    read_expect(12'h008, 32'h02);
    start_stripe(1'b1);
    read_expect(12'h008, 32'h00);
    write_ok(12'h00C, 32'h10);

    // A commit without a table write keeps the table
    write_ok(12'h018, 32'd77);
    write_ok(12'h004, 32'h3);
    push(3, 132);
    pop(1'b1, 1'b0);
    if (ctx0_table !== 1'b1 || ctx0_p2 !== 8'd77) begin
      fail("a commit without a table write changed the table or lost P2");
    end
    read_expect(12'h008, 32'h00);

    // Two queued stripes, one dropped
    push(0, 200);
    push(1, 216);
    read_expect(12'h008, 32'h20);
    pop(1'b0, 1'b0);
    if (q_stripe !== 2'd1 || q_base !== 14'd216) begin
      fail("queue did not advance on a drop");
    end
    pop(1'b1, 1'b1);
    read_expect(12'h008, 32'h00);

    // Table writes into copy 0, then a switch back to it
    write_table(0, 9);
    write_ok(12'h004, 32'h3);
    push(2, 232);
    pop(1'b1, 1'b0);
    if (ctx0_table !== 1'b0) begin
      fail("the second table switch did not name copy 0");
    end
    check_table_port(0);
    start_stripe(1'b0);

    // Access while the core is in reset, and right after it
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge pclk);
    write_err(12'h014, 32'd1);
    read_err_expect(12'h000);
    rst_n <= 1'b1;
    apb(1'b0, 12'h000, 32'd0);
    repeat (40) @(posedge clk);
    repeat (4) @(posedge pclk);
    check_reset_values();

    // Core reset in the middle of a write: the access ends, the register keeps its reset value
    for (int delay = 0; delay < 12; delay++) begin
      fork
        apb(1'b1, 12'h014, 32'd200);
        begin
          repeat (4 + delay) @(posedge clk);
          rst_n <= 1'b0;
          repeat (1 + delay % 5) @(posedge clk);
          rst_n <= 1'b1;
        end
      join
      repeat (60) @(posedge clk);
      repeat (4) @(posedge pclk);
      apb(1'b0, 12'h014, 32'd0);
      if (read_err || read_data !== 32'd8) begin
        fail($sformatf("P1 reads 0x%08x err %0d after a core reset during its write", read_data, read_err));
      end
      write_ok(12'h014, 32'd8);
    end

    // Core reset after the acknowledge: the bridge still takes the answer
    begin
      for (int delay = 0; delay < 20; delay++) begin
        for (int kind = 0; kind < 2; kind++) begin
          fork
            apb(kind == 1, 12'h000, 32'hFFFF_FFFF);
            begin
              @(posedge ack);
              repeat (delay) @(posedge clk);
              @(negedge clk);
              rst_n <= 1'b0;
              repeat (3) begin
                @(negedge clk);
                if (ack_rdata !== ((kind == 1) ? 32'd0 : CAPABILITY) || ack_err !== (kind == 1)) begin
                  fail($sformatf("answer 0x%08x err %b changed under the core reset", ack_rdata, ack_err));
                end
              end
              rst_n <= 1'b1;
            end
          join
          if (kind == 1 && !read_err) begin
            fail($sformatf("write to CAPABILITY cut %0d cycles after its acknowledge ended without pslverr", delay));
          end
          if (kind == 0 && !read_err && read_data !== CAPABILITY) begin
            fail($sformatf("read of CAPABILITY cut %0d cycles after its acknowledge gave 0x%08x", delay, read_data));
          end
          if (kind == 0 && !read_err) begin
            normal_cut++;
          end
          if (kind == 0 && read_err) begin
            error_cut++;
          end
          repeat (40) @(posedge clk);
          repeat (4) @(posedge pclk);
        end
      end
      if (normal_cut == 0 || error_cut == 0) begin
        fail($sformatf("cut reads: %0d normal, %0d with pslverr, expected some of each", normal_cut, error_cut));
      end
    end

    // Stale request across a core reset, acknowledged before it
    guard_access(1'b0, 12'h000, 32'd0);
    if (guard_rdata !== CAPABILITY || guard_err !== 1'b0) begin
      fail($sformatf("guard read of CAPABILITY gave 0x%08x err %b", guard_rdata, guard_err));
    end
    @(negedge clk);
    rst_n <= 1'b0;
    @(negedge clk);
    rst_n <= 1'b1;
    guard_stale_check(CAPABILITY, 1'b0);
    guard_release();
    guard_wake_check(CAPABILITY, 1'b0);

    // An error answer is held the same way
    guard_access(1'b1, 12'h000, 32'd1);
    if (guard_err !== 1'b1) begin
      fail("guard write to CAPABILITY answered without an error");
    end
    @(negedge clk);
    rst_n <= 1'b0;
    @(negedge clk);
    rst_n <= 1'b1;
    guard_stale_check(32'd0, 1'b1);
    guard_release();
    guard_wake_check(32'd0, 1'b1);

    // Stale request cut before its acknowledge never executes
    for (int delay = 0; delay < 3; delay++) begin
      guard_raise(1'b1, 12'h010, 32'd100);
      repeat (delay) @(negedge clk);
      rst_n <= 1'b0;
      @(negedge clk);
      rst_n <= 1'b1;
      guard_stale_check(32'd0, 1'b1);
      guard_release();
      guard_wake_check(32'd0, 1'b1);
      guard_access(1'b0, 12'h010, 32'd0);
      if (guard_rdata !== 32'd64 || guard_err !== 1'b0) begin
        fail($sformatf("HEIGHT reads 0x%08x err %b after a stale write of 100", guard_rdata, guard_err));
      end
      guard_release();
      guard_access(1'b1, 12'h000, 32'd1);
      guard_release();
    end

    // APB reset during a write
    for (int delay = 0; delay < 10; delay++) begin
      @(negedge pclk);
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b1;
      apb_paddr <= 12'h01C;
      apb_pwdata <= 32'd100 + delay;
      @(negedge pclk);
      apb_penable <= 1'b1;
      repeat (delay) @(negedge pclk);
      presetn <= 1'b0;
      @(negedge pclk);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      @(negedge pclk);
      presetn <= 1'b1;
      apb(1'b0, 12'h01C, 32'd0);
      if (read_err) begin
        fail("first access after an APB reset ended with pslverr");
      end else if (delay == 0 && read_data !== 32'd16) begin
        fail($sformatf("write abandoned before its request took effect: 0x%08x", read_data));
      end else if (delay >= 3 && read_data !== 32'd100 + delay) begin
        fail($sformatf("write abandoned %0d pclk into its access did not take effect: 0x%08x", delay, read_data));
      end
    end

    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50000000;
    $display("UNIT FAIL");
    $fatal(1, "timeout");
  end

endmodule
