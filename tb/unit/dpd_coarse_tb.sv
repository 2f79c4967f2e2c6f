// Unit testbench of the coarse pass from the slot descriptor to the CD ring.
module dpd_coarse_tb;

  localparam int STRIPES = 5;
  localparam int MAX_ROWS = 16;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic core_rst = 1'b1;
  logic scan_en = 1'b0;
  longint cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // SLOT DESCRIPTOR
  logic        hs_go = 1'b0;
  logic [7:0]  hs_x_in = '0;
  logic        hs_pix_valid = 1'b0;
  logic [9:0]  hs_left = '0;
  logic [9:0]  hs_right = '0;
  logic        hs_cap_valid = 1'b0;
  logic [10:0] hs_cap_y = '0;
  logic [1:0]  hs_cap_top = '0;
  logic [1:0]  hs_cap_bottom = '0;
  logic        hs_cen_valid = 1'b0;
  logic [7:0]  hs_cen_x = '0;
  logic [10:0] hs_cen_y = '0;
  logic        hs_bcap_valid = 1'b0;
  logic [10:0] hs_bcap_y = '0;
  logic [1:0]  hs_bcap_top = '0;
  logic [1:0]  hs_bcap_bottom = '0;
  logic        hs_box_valid = 1'b0;
  logic [7:0]  hs_box_x = '0;
  logic [10:0] hs_box_y = '0;
  logic [2:0]  hs_box_field = '0;
  logic        hs_box_parity = 1'b0;

  // UNIT OUTPUTS
  wire         hl_go;
  wire [49:0]  hl_left;
  wire [49:0]  hl_right;
  wire         c5_go;
  wire         c5_valid;
  wire [7:0]   c5_x;
  wire [10:0]  c5_y;
  wire [23:0]  c5_census_left;
  wire [23:0]  c5_census_right;
  wire [28:0]  c5_side;
  wire         cc_go;
  wire         cc_valid;
  wire [7:0]   cc_x;
  wire [10:0]  cc_y;
  wire [159:0] cc_cost;
  wire [28:0]  cc_side;
  wire         cb_go;
  wire         cb_valid;
  wire [7:0]   cb_x;
  wire [2:0]   cb_field;
  wire         cb_parity;
  wire [4:0]   cb_winner;
  logic        cd_rd_req = 1'b0;
  logic [7:0]  cd_rd_col = '0;
  wire  [29:0] cd_rd_word;
  wire  [5:0]  cd_rd_parity;
  wire         cd_row_done;

  // DESIGN UNDER TEST
  dpd_half_lines u_half_lines (
    .clk      (clk),
    .core_rst (core_rst),
    .hs_go    (hs_go),
    .hs_x_in  (hs_x_in),
    .hs_left  (hs_left),
    .hs_right (hs_right),
    .hl_go    (hl_go),
    .hl_left  (hl_left),
    .hl_right (hl_right)
  );

  dpd_census5 u_census5 (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .hs_go           (hs_go),
    .hs_x_in         (hs_x_in),
    .hs_cap_top      (hs_cap_top),
    .hs_cap_bottom   (hs_cap_bottom),
    .hs_cen_valid    (hs_cen_valid),
    .hs_cen_y        (hs_cen_y),
    .hs_bcap_valid   (hs_bcap_valid),
    .hs_bcap_y       (hs_bcap_y),
    .hs_bcap_top     (hs_bcap_top),
    .hs_bcap_bottom  (hs_bcap_bottom),
    .hs_box_valid    (hs_box_valid),
    .hs_box_x        (hs_box_x),
    .hs_box_field    (hs_box_field),
    .hs_box_parity   (hs_box_parity),
    .hl_go           (hl_go),
    .hl_left         (hl_left),
    .hl_right        (hl_right),
    .c5_go           (c5_go),
    .c5_valid        (c5_valid),
    .c5_x            (c5_x),
    .c5_y            (c5_y),
    .c5_census_left  (c5_census_left),
    .c5_census_right (c5_census_right),
    .c5_side         (c5_side)
  );

  dpd_coarse_cost u_coarse_cost (
    .clk             (clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .c5_go           (c5_go),
    .c5_valid        (c5_valid),
    .c5_x            (c5_x),
    .c5_y            (c5_y),
    .c5_census_left  (c5_census_left),
    .c5_census_right (c5_census_right),
    .c5_side         (c5_side),
    .cc_go           (cc_go),
    .cc_valid        (cc_valid),
    .cc_x            (cc_x),
    .cc_y            (cc_y),
    .cc_cost         (cc_cost),
    .cc_side         (cc_side)
  );

  dpd_coarse_box u_coarse_box (
    .clk       (clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .cc_go     (cc_go),
    .cc_x      (cc_x),
    .cc_cost   (cc_cost),
    .cc_side   (cc_side),
    .cb_go     (cb_go),
    .cb_valid  (cb_valid),
    .cb_x      (cb_x),
    .cb_field  (cb_field),
    .cb_parity (cb_parity),
    .cb_winner (cb_winner)
  );

  dpd_coarse_rows u_coarse_rows (
    .clk          (clk),
    .core_rst     (core_rst),
    .cb_go        (cb_go),
    .cb_valid     (cb_valid),
    .cb_x         (cb_x),
    .cb_field     (cb_field),
    .cb_parity    (cb_parity),
    .cb_winner    (cb_winner),
    .cd_rd_req    (cd_rd_req),
    .cd_rd_col    (cd_rd_col),
    .cd_rd_word   (cd_rd_word),
    .cd_rd_parity (cd_rd_parity),
    .cd_row_done  (cd_row_done)
  );

  // STRIPES
  // Stripe s joins the flush of stripe s-1 at flush row join[s], 5 means
  // it starts alone after the last flush row.
  int stripe_rows [STRIPES] = '{8, 9, 8, 10, 8};
  int stripe_number [STRIPES] = '{0, 1, 2, 3, 0};
  int stripe_join [STRIPES] = '{0, 0, 3, 5, 4};
  int stripe_base [STRIPES];
  int luma_left [STRIPES][MAX_ROWS][256];
  int luma_right [STRIPES][MAX_ROWS][256];

  // REFERENCE MODEL
  int census_left [STRIPES][MAX_ROWS][256];
  int census_right [STRIPES][MAX_ROWS][256];
  int cost [STRIPES][MAX_ROWS][256][32];
  int winner [STRIPES][MAX_ROWS][256];

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int census_code(int s, int image, int u, int v);
    int code = 0;
    int n = 0;
    int centre = image == 0 ? luma_left[s][v][u] : luma_right[s][v][u];
    for (int dv = -2; dv <= 2; dv++) begin
      for (int du = -2; du <= 2; du++) begin
        if (dv != 0 || du != 0) begin
          int uu = clamp(u + du, 0, 255);
          int vv = clamp(v + dv, 0, stripe_rows[s] - 1);
          int neighbour = image == 0 ? luma_left[s][vv][uu] : luma_right[s][vv][uu];
          if (neighbour < centre) code |= 1 << n;
          n++;
        end
      end
    end
    return code;
  endfunction

  task automatic build_model();
    for (int s = 0; s < STRIPES; s++) begin
      for (int v = 0; v < stripe_rows[s]; v++) begin
        for (int u = 0; u < 256; u++) begin
          census_left[s][v][u] = census_code(s, 0, u, v);
          census_right[s][v][u] = census_code(s, 1, u, v);
        end
      end
      for (int v = 0; v < stripe_rows[s]; v++) begin
        for (int u = 0; u < 256; u++) begin
          for (int d = 0; d < 32; d++) begin
            cost[s][v][u][d] = (u - d < 0) ? 31 : $countones(census_left[s][v][u] ^ census_right[s][v][u-d]);
          end
        end
      end
      for (int v = 0; v < stripe_rows[s]; v++) begin
        for (int u = 0; u < 256; u++) begin
          int best = 1 << 30;
          for (int d = 0; d < 32; d++) begin
            int box = 0;
            for (int dv = -2; dv <= 2; dv++) begin
              for (int du = -2; du <= 2; du++) begin
                box += cost[s][clamp(v + dv, 0, stripe_rows[s] - 1)][clamp(u + du, 0, 255)][d];
              end
            end
            if (box < best) begin
              best = box;
              winner[s][v][u] = d;
            end
          end
        end
      end
    end
  endtask

  // Stripes alternate between plain noise, a shifted copy with noise and a
  // flat image with sparse steps, which gives many equal lumas and ties.
  task automatic build_images();
    int base = 0;
    for (int s = 0; s < STRIPES; s++) begin
      int shift = 3 + 7 * s;
      stripe_base[s] = base;
      base += stripe_rows[s];
      for (int v = 0; v < stripe_rows[s]; v++) begin
        for (int u = 0; u < 256; u++) begin
          case (s % 3)
            0: begin
              luma_left[s][v][u] = $urandom_range(0, 1023);
              luma_right[s][v][u] = $urandom_range(0, 1023);
            end
            1: begin
              luma_left[s][v][u] = $urandom_range(0, 1023);
            end
            default: begin
              luma_left[s][v][u] = ($urandom_range(0, 15) == 0) ? $urandom_range(0, 3) : 512;
              luma_right[s][v][u] = ($urandom_range(0, 15) == 0) ? $urandom_range(0, 3) : 512;
            end
          endcase
        end
      end
      if (s % 3 == 1) begin
        for (int v = 0; v < stripe_rows[s]; v++) begin
          for (int u = 0; u < 256; u++) begin
            luma_right[s][v][u] = luma_left[s][v][clamp(u + shift, 0, 255)];
            if ($urandom_range(0, 7) == 0) luma_right[s][v][u] = $urandom_range(0, 1023);
          end
        end
      end
    end
  endtask

  // ROW SLOTS
  // Each input row names the current stripe and row, and the flushing
  // stripe and its row while the two share slots.
  typedef struct {
    int current;
    int current_row;
    int previous;
    int previous_row;
  } row_slot_t;

  row_slot_t row_slots [$];

  task automatic build_rows();
    row_slot_t slot;
    int s = 0;
    int row = 0;
    for (int r = 0; r < stripe_rows[0]; r++) begin
      row_slots.push_back('{0, r, -1, 0});
    end
    for (s = 1; s <= STRIPES; s++) begin
      int old_rows = stripe_rows[s-1];
      int join_row = (s < STRIPES) ? stripe_join[s] : 5;
      for (int f = 0; f < join_row; f++) begin
        row_slots.push_back('{s - 1, old_rows + f, -1, 0});
      end
      if (s == STRIPES) break;
      row = 0;
      for (int f = join_row; f < 5; f++) begin
        row_slots.push_back('{s, row, s - 1, old_rows + f});
        row++;
      end
      for (; row < stripe_rows[s]; row++) begin
        row_slots.push_back('{s, row, -1, 0});
      end
    end
  endtask

  typedef struct packed {
    logic        valid;
    logic [7:0]  stripe;
    logic [10:0] y;
  } place_t;

  function automatic place_t resolve(row_slot_t slot, int lag);
    place_t place;
    place = '0;
    if (slot.previous >= 0 && slot.previous_row - lag >= 0 && slot.previous_row - lag < stripe_rows[slot.previous]) begin
      place.valid = 1'b1;
      place.stripe = slot.previous;
      place.y = slot.previous_row - lag;
    end else if (slot.current_row - lag >= 0 && slot.current_row - lag < stripe_rows[slot.current]) begin
      place.valid = 1'b1;
      place.stripe = slot.current;
      place.y = slot.current_row - lag;
    end
    return place;
  endfunction

  // EXPECTED OUTPUTS
  typedef struct {
    place_t     place;
    logic [7:0] x;
    logic [28:0] side;
  } expect_t;

  expect_t census_queue [$];
  expect_t cost_queue [$];
  expect_t box_queue [$];
  int errors = 0;
  int checked_census = 0;
  int checked_cost = 0;
  int checked_box = 0;
  int checked_ring = 0;
  int latency_census [$];
  int latency_cost [$];
  int latency_box [$];

  // STROBE TIMES
  longint go_census [$];
  longint go_cost [$];
  longint go_box [$];

  always @(posedge clk) begin
    if (hs_go) begin
      go_census.push_back(cycle);
      go_cost.push_back(cycle);
      go_box.push_back(cycle);
    end
  end

  // SLOT DRIVER
  task automatic drive_slots();
    foreach (row_slots[r]) begin
      for (int x = 0; x < 256; x++) begin
        row_slot_t slot = row_slots[r];
        place_t cap = resolve(slot, 2);
        place_t cen = resolve(slot, x < 2 ? 3 : 2);
        place_t bcap = resolve(slot, x < 2 ? 5 : 4);
        place_t box = resolve(slot, x < 4 ? 5 : 4);
        expect_t item;
        int gap;
        @(posedge clk);
        hs_go <= 1'b1;
        hs_x_in <= x;
        hs_pix_valid <= slot.current_row < stripe_rows[slot.current];
        if (slot.current_row < stripe_rows[slot.current]) begin
          hs_left <= luma_left[slot.current][slot.current_row][x];
          hs_right <= luma_right[slot.current][slot.current_row][x];
        end else begin
          hs_left <= $urandom_range(0, 1023);
          hs_right <= $urandom_range(0, 1023);
        end
        hs_cap_valid <= cap.valid;
        hs_cap_y <= cap.y;
        hs_cap_top <= cap.valid ? clamp(cap.y, 0, 2) : $urandom_range(0, 3);
        hs_cap_bottom <= cap.valid ? clamp(stripe_rows[cap.stripe] - 1 - cap.y, 0, 2) : $urandom_range(0, 3);
        hs_cen_valid <= cen.valid;
        hs_cen_x <= x - 2;
        hs_cen_y <= cen.y;
        hs_bcap_valid <= bcap.valid;
        hs_bcap_y <= bcap.y;
        hs_bcap_top <= bcap.valid ? clamp(bcap.y, 0, 2) : $urandom_range(0, 3);
        hs_bcap_bottom <= bcap.valid ? clamp(stripe_rows[bcap.stripe] - 1 - bcap.y, 0, 2) : $urandom_range(0, 3);
        hs_box_valid <= box.valid;
        hs_box_x <= x - 4;
        hs_box_y <= box.y;
        hs_box_field <= box.valid ? (stripe_base[box.stripe] + box.y) % 6 : $urandom_range(0, 7);
        hs_box_parity <= box.valid ? stripe_number[box.stripe] % 2 : $urandom_range(0, 1);
        @(posedge clk);
        hs_go <= 1'b0;
        item.side = {hs_bcap_valid, hs_bcap_y, hs_bcap_top, hs_bcap_bottom, hs_box_valid, hs_box_x, hs_box_field, hs_box_parity};
        item.place = cen;
        item.x = x - 2;
        census_queue.push_back(item);
        cost_queue.push_back(item);
        item.place = box;
        item.x = x - 4;
        box_queue.push_back(item);
        gap = ($urandom_range(0, 9) < 7) ? 0 : $urandom_range(1, 6);
        repeat (2 + gap) @(posedge clk);
      end
      // a pause between a stripe and the next one that starts alone
      if (r + 1 < row_slots.size() && row_slots[r + 1].current_row == 0 && row_slots[r + 1].previous < 0) begin
        repeat (100) @(posedge clk);
      end
    end
  endtask

  // CENSUS CHECK
  always @(posedge clk) begin
    if (!core_rst && c5_go) begin
      automatic expect_t item = census_queue.pop_front();
      latency_census.push_back(int'(cycle - go_census.pop_front()));
      if (c5_valid !== item.place.valid || c5_side !== item.side || c5_x !== item.x) begin
        $display("ERROR census slot: valid %0d/%0d x %0d/%0d side %h/%h", c5_valid, item.place.valid, c5_x, item.x, c5_side, item.side);
        errors++;
      end else if (c5_valid) begin
        automatic int s = item.place.stripe;
        automatic int y = item.place.y;
        if (c5_y !== item.place.y || c5_census_left !== census_left[s][y][c5_x] || c5_census_right !== census_right[s][y][c5_x]) begin
          $display("ERROR census stripe %0d (%0d, %0d): got %h %h y %0d, want %h %h", s, c5_x, y, c5_census_left, c5_census_right, c5_y, census_left[s][y][c5_x], census_right[s][y][c5_x]);
          errors++;
        end
        checked_census++;
      end
    end
  end

  // COST CHECK
  always @(posedge clk) begin
    if (!core_rst && cc_go) begin
      automatic expect_t item = cost_queue.pop_front();
      latency_cost.push_back(int'(cycle - go_cost.pop_front()));
      if (cc_valid !== item.place.valid || cc_side !== item.side || cc_x !== item.x) begin
        $display("ERROR cost slot: valid %0d/%0d x %0d/%0d", cc_valid, item.place.valid, cc_x, item.x);
        errors++;
      end else if (cc_valid) begin
        automatic int s = item.place.stripe;
        automatic int y = item.place.y;
        for (int d = 0; d < 32; d++) begin
          if (cc_cost[5*d +: 5] !== 5'(cost[s][y][cc_x][d])) begin
            $display("ERROR cost stripe %0d (%0d, %0d) d %0d: got %0d, want %0d", s, cc_x, y, d, cc_cost[5*d +: 5], cost[s][y][cc_x][d]);
            errors++;
          end
        end
        if (cc_y !== item.place.y) begin
          $display("ERROR cost y %0d, want %0d", cc_y, item.place.y);
          errors++;
        end
        checked_cost++;
      end
    end
  end

  // WINNER CHECK
  typedef struct {
    int stripe;
    int y;
  } ring_row_t;

  ring_row_t finished_rows [$];           // rows whose column 255 has left the box
  int field_row [6] = '{-1, -1, -1, -1, -1, -1};
  int field_started [6] = '{-1, -1, -1, -1, -1, -1};
  longint winner_cycle [256];

  always @(posedge clk) begin
    if (!core_rst && cb_go) begin
      automatic expect_t item = box_queue.pop_front();
      latency_box.push_back(int'(cycle - go_box.pop_front()));
      if (cb_valid !== item.place.valid) begin
        $display("ERROR box slot: valid %0d/%0d", cb_valid, item.place.valid);
        errors++;
      end else if (cb_valid) begin
        automatic int s = item.place.stripe;
        automatic int y = item.place.y;
        automatic int g = stripe_base[s] + y;
        if (cb_x !== item.x || cb_field !== 3'(g % 6) || cb_parity !== 1'(stripe_number[s] % 2) || cb_winner !== 5'(winner[s][y][cb_x])) begin
          $display("ERROR winner stripe %0d (%0d, %0d): got x %0d field %0d parity %0d winner %0d, want %0d", s, cb_x, y, cb_x, cb_field, cb_parity, cb_winner, winner[s][y][item.x]);
          errors++;
        end
        if (cb_x == 8'd0) begin
          field_started[g % 6] = g;
        end
        if (cb_x == 8'd255) begin
          finished_rows.push_back('{s, y});
        end
        winner_cycle[cb_x] = cycle;
        checked_box++;
      end
    end
  end

  // RING WRITE LATENCY
  // A read requested in cycle q sees a write made at the edge ending cycle q.
  int latency_ring_min = 1 << 30;
  int latency_ring_max = 0;

  always @(posedge clk) begin
    if (!core_rst && u_coarse_rows.ram_ce && u_coarse_rows.ram_we) begin
      automatic int latency = int'(cycle - winner_cycle[u_coarse_rows.ram_addr]);
      if (latency < latency_ring_min) latency_ring_min = latency;
      if (latency > latency_ring_max) latency_ring_max = latency;
    end
  end

  // RING OVERFLOW
  always @(posedge clk) begin
    if (!core_rst) begin
      assert (!(cb_go && cb_valid && u_coarse_rows.request_pending && !u_coarse_rows.read_now))
        else begin $display("ERROR ring request overrun"); errors++; end
      assert (!(u_coarse_rows.read_stage_2 && u_coarse_rows.write_pending && !u_coarse_rows.write_now))
        else begin $display("ERROR ring write overrun"); errors++; end
    end
  end

  // RING READER
  // Reads come at most once every four cycles, often at exactly that rate.
  // Every field whose row is complete and not yet replaced is checked.
  int read_gap = 0;
  logic [7:0] read_column [3];
  logic read_pending [3] = '{1'b0, 1'b0, 1'b0};
  int ring_skipped = 0;
  logic reader_on = 1'b0;

  always @(posedge clk) begin
    if (!core_rst && cd_row_done) begin
      automatic ring_row_t done = finished_rows.pop_front();
      field_row[(stripe_base[done.stripe] + done.y) % 6] = stripe_base[done.stripe] + done.y;
    end
  end

  always @(posedge clk) begin
    read_pending[1] <= read_pending[0];
    read_pending[2] <= read_pending[1];
    read_column[1] <= read_column[0];
    read_column[2] <= read_column[1];
    read_pending[0] <= 1'b0;
    cd_rd_req <= 1'b0;
    if (read_gap > 0) begin
      read_gap <= read_gap - 1;
    end else if (reader_on) begin
      automatic logic [7:0] column = 8'($urandom_range(0, 255));
      cd_rd_req <= 1'b1;
      cd_rd_col <= column;
      read_pending[0] <= 1'b1;
      read_column[0] <= column;
      read_gap <= ($urandom_range(0, 1) == 0) ? 3 : $urandom_range(3, 12);
    end
    if (read_pending[2]) begin
      for (int f = 0; f < 6; f++) begin
        if (field_row[f] >= 0 && field_started[f] == field_row[f]) begin
          automatic int g = field_row[f];
          automatic int s = 0;
          while (s + 1 < STRIPES && stripe_base[s + 1] <= g) s++;
          if (cd_rd_word[5*f +: 5] !== 5'(winner[s][g - stripe_base[s]][read_column[2]]) || cd_rd_parity[f] !== 1'(stripe_number[s] % 2)) begin
            $display("ERROR ring field %0d row %0d column %0d: got %0d parity %0d, want %0d parity %0d", f, g, read_column[2], cd_rd_word[5*f +: 5], cd_rd_parity[f], winner[s][g - stripe_base[s]][read_column[2]], stripe_number[s] % 2);
            errors++;
          end
          checked_ring++;
        end else if (field_row[f] >= 0) begin
          ring_skipped++;
        end
      end
    end
  end

  // RUN
  function automatic string spread(int values [$]);
    int low = 1 << 30;
    int high = 0;
    foreach (values[i]) begin
      if (values[i] < low) low = values[i];
      if (values[i] > high) high = values[i];
    end
    return $sformatf("%0d to %0d", low, high);
  endfunction

  initial begin
    build_images();
    build_model();
    build_rows();
    repeat (8) @(posedge clk);
    core_rst <= 1'b0;
    reader_on <= 1'b1;
    drive_slots();
    repeat (40) @(posedge clk);
    reader_on <= 1'b0;
    repeat (20) @(posedge clk);

    if (census_queue.size() != 0 || cost_queue.size() != 0 || box_queue.size() != 0) begin
      $display("ERROR strobes missing: %0d %0d %0d left", census_queue.size(), cost_queue.size(), box_queue.size());
      errors++;
    end
    if (finished_rows.size() != 0) begin
      $display("ERROR %0d rows without cd_row_done", finished_rows.size());
      errors++;
    end
    $display("rows %0d, census %0d, costs %0d, winners %0d, ring fields %0d (%0d skipped while rewritten)",
             row_slots.size(), checked_census, checked_cost, checked_box, checked_ring, ring_skipped);
    $display("LATENCY hs_go to c5_go %s, to cc_go %s, to cb_go %s cycles", spread(latency_census), spread(latency_cost), spread(latency_box));
    $display("LATENCY valid cb_go to CD word readable %0d to %0d cycles", latency_ring_min, latency_ring_max);
    if (errors != 0 || checked_box == 0 || checked_ring == 0) begin
      $display("UNIT FAIL (%0d errors)", errors);
      $fatal(1, "dpd_coarse_tb failed");
    end
    $display("UNIT PASS");
    $finish;
  end

endmodule
