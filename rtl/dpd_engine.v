// Dual-pixel depth and bokeh-mask engine, top level.
`ifndef DPD_LANES
`define DPD_LANES 16
`endif

module dpd_engine #(
  parameter LANES = `DPD_LANES
) (
  // CLOCKS AND RESETS
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pclk,
  input  wire        presetn,

  // FULL-RESOLUTION STREAM
  input  wire        fr_valid,
  output wire        fr_ready,
  input  wire [9:0]  fr_left,
  input  wire [9:0]  fr_right,
  input  wire        fr_sos,
  input  wire [1:0]  fr_stripe,

  // HALF-RESOLUTION STREAM
  input  wire        hr_valid,
  output wire        hr_ready,
  input  wire [9:0]  hr_left,
  input  wire [9:0]  hr_right,
  input  wire        hr_sos,
  input  wire [1:0]  hr_stripe,

  // OUTPUT STREAM
  output wire        out_valid,
  input  wire        out_ready,
  output wire [31:0] out_data,

  // APB
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  // SCAN
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [15:0] scan_in,
  output wire [15:0] scan_out
);

  // RESETS
  wire rst_sync_n;
  wire core_rst;
  wire presetn_sync;

  dpd_core_reset u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sync_n),
    .core_rst   (core_rst)
  );

  dpd_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (presetn_sync)
  );

  // INTERNAL NETS
  wire ack;
  wire ack_err;
  wire [31:0] ack_rdata;
  wire [23:0] c5_census_left;
  wire [23:0] c5_census_right;
  wire c5_go;
  wire [28:0] c5_side;
  wire c5_valid;
  wire [7:0] c5_x;
  wire [10:0] c5_y;
  wire [47:0] c7_census_left;
  wire [47:0] c7_census_right;
  wire c7_ctx;
  wire [2:0] c7_field;
  wire [2:0] c7_field_up;
  wire c7_go;
  wire [9:0] c7_luma_c;
  wire [9:0] c7_luma_l;
  wire [9:0] c7_luma_u;
  wire [9:0] c7_luma_ul;
  wire [9:0] c7_luma_ur;
  wire c7_parity;
  wire [39:0] c7_side;
  wire c7_valid;
  wire [8:0] c7_x;
  wire [11:0] c7_y;
  wire [2:0] cb_field;
  wire cb_go;
  wire cb_parity;
  wire cb_valid;
  wire [4:0] cb_winner;
  wire [7:0] cb_x;
  wire [159:0] cc_cost;
  wire cc_go;
  wire [28:0] cc_side;
  wire cc_valid;
  wire [7:0] cc_x;
  wire [10:0] cc_y;
  wire [7:0] cd_rd_col;
  wire [5:0] cd_rd_parity;
  wire cd_rd_req;
  wire [29:0] cd_rd_word;
  wire cd_row_done;
  wire coarse_active;
  wire core_active;
  wire [7:0] ctx0_conf_gain;
  wire [9:0] ctx0_edge_thresh;
  wire [7:0] ctx0_filt_conf;
  wire [9:0] ctx0_filt_edge;
  wire [12:0] ctx0_h;
  wire [7:0] ctx0_p1;
  wire [7:0] ctx0_p2;
  wire [7:0] ctx0_p2_edge;
  wire ctx0_table;
  wire [7:0] ctx1_conf_gain;
  wire [9:0] ctx1_edge_thresh;
  wire [7:0] ctx1_filt_conf;
  wire [9:0] ctx1_filt_edge;
  wire [12:0] ctx1_h;
  wire [7:0] ctx1_p1;
  wire [7:0] ctx1_p2;
  wire [7:0] ctx1_p2_edge;
  wire ctx1_table;
  wire drop_go;
  wire enable;
  wire err_fr_dropped;
  wire err_hr_dropped;
  wire err_parity;
  wire err_sos_misplaced;
  wire [5:0] fc_base;
  wire [5:0] fc_base_l;
  wire [5:0] fc_base_u;
  wire [5:0] fc_base_ul;
  wire [5:0] fc_base_ur;
  wire [95:0] fc_cost;
  wire fc_ctx;
  wire fc_go;
  wire [9:0] fc_luma_c;
  wire [9:0] fc_luma_l;
  wire [9:0] fc_luma_u;
  wire [9:0] fc_luma_ul;
  wire [9:0] fc_luma_ur;
  wire [39:0] fc_side;
  wire fc_valid;
  wire [8:0] fc_x;
  wire [11:0] fc_y;
  wire fine_active;
  wire [7:0] fl_conf;
  wire fl_ctx;
  wire [7:0] fl_disp;
  wire fl_first;
  wire fl_go;
  wire fl_last;
  wire fl_last_col;
  wire fl_valid;
  wire [8:0] fl_x;
  wire [11:0] fl_y;
  wire fr_ready_q;
  wire [1:0] fs_cap_bottom;
  wire [1:0] fs_cap_top;
  wire fs_cap_valid;
  wire [11:0] fs_cap_y;
  wire fs_cen_ctx;
  wire [2:0] fs_cen_field;
  wire [2:0] fs_cen_field_up;
  wire fs_cen_parity;
  wire fs_cen_valid;
  wire [8:0] fs_cen_x;
  wire [11:0] fs_cen_y;
  wire [1:0] fs_fcap_bottom;
  wire [1:0] fs_fcap_top;
  wire fs_fcap_valid;
  wire [11:0] fs_fcap_y;
  wire fs_flt_ctx;
  wire fs_flt_valid;
  wire [8:0] fs_flt_x;
  wire [11:0] fs_flt_y;
  wire fs_go;
  wire [9:0] fs_left;
  wire fs_pix_valid;
  wire [9:0] fs_right;
  wire [8:0] fs_x_in;
  wire hl_go;
  wire [49:0] hl_left;
  wire [49:0] hl_right;
  wire hr_ready_q;
  wire [1:0] hs_bcap_bottom;
  wire [1:0] hs_bcap_top;
  wire hs_bcap_valid;
  wire [10:0] hs_bcap_y;
  wire [2:0] hs_box_field;
  wire hs_box_parity;
  wire hs_box_valid;
  wire [7:0] hs_box_x;
  wire [10:0] hs_box_y;
  wire [1:0] hs_cap_bottom;
  wire [1:0] hs_cap_top;
  wire hs_cap_valid;
  wire [10:0] hs_cap_y;
  wire hs_cen_valid;
  wire [7:0] hs_cen_x;
  wire [10:0] hs_cen_y;
  wire hs_go;
  wire [9:0] hs_left;
  wire hs_pix_valid;
  wire [9:0] hs_right;
  wire [7:0] hs_x_in;
  wire lines_go;
  wire [119:0] lines_rows;
  wire out_space_ok;
  wire out_valid_q;
  wire pair_ctx;
  wire pair_go;
  wire [13:0] push_base;
  wire push_go;
  wire [12:0] push_h;
  wire [1:0] push_stripe;
  wire [13:0] q_base;
  wire [1:0] q_count;
  wire [12:0] q_h;
  wire [1:0] q_stripe;
  wire req;
  wire [11:0] req_addr;
  wire [31:0] req_wdata;
  wire req_write;
  wire [7:0] se_conf;
  wire se_ctx;
  wire [5:0] se_disp;
  wire se_go;
  wire [9:0] se_luma;
  wire [39:0] se_side;
  wire se_valid;
  wire [8:0] se_x;
  wire [11:0] se_y;
  wire [5:0] sg_base;
  wire sg_ctx;
  wire sg_go;
  wire [9:0] sg_luma;
  wire [39:0] sg_side;
  wire [159:0] sg_sum;
  wire sg_valid;
  wire [8:0] sg_x;
  wire [11:0] sg_y;
  wire stripe_done;
  wire stripe_start;
  wire stripe_start_table;
  wire [7:0] tab_hi;
  wire [5:0] tab_index;
  wire [7:0] tab_lo;
  wire tab_sel;

  // LANE COUNT
  // A slot is 64/LANES whole cycles and a lane holds whole disparities, which only 8 and 16 lanes give.
  // Any other value instantiates a module that does not exist, so elaboration stops on its name.
  generate
    if (LANES != 8 && LANES != 16) begin : g_lanes_check
      dpd_lanes_must_be_8_or_16 u_lanes_must_be_8_or_16 ();
    end
  endgenerate

  // INTAKE AND SLOTS
  dpd_intake #(
    .LANES (LANES)
  ) u_intake (
    .clk                  (clk),
    .core_rst             (core_rst),
    .fr_valid             (fr_valid),
    .fr_ready_q           (fr_ready_q),
    .fr_left              (fr_left),
    .fr_right             (fr_right),
    .fr_sos               (fr_sos),
    .fr_stripe            (fr_stripe),
    .hr_valid             (hr_valid),
    .hr_ready_q           (hr_ready_q),
    .hr_left              (hr_left),
    .hr_right             (hr_right),
    .hr_sos               (hr_sos),
    .hr_stripe            (hr_stripe),
    .enable               (enable),
    .push_go              (push_go),
    .push_stripe          (push_stripe),
    .push_base            (push_base),
    .push_h               (push_h),
    .q_count              (q_count),
    .q_stripe             (q_stripe),
    .q_base               (q_base),
    .q_h                  (q_h),
    .pair_go              (pair_go),
    .pair_ctx             (pair_ctx),
    .drop_go              (drop_go),
    .cd_row_done          (cd_row_done),
    .out_space_ok         (out_space_ok),
    .fs_go                (fs_go),
    .fs_x_in              (fs_x_in),
    .fs_pix_valid         (fs_pix_valid),
    .fs_left              (fs_left),
    .fs_right             (fs_right),
    .fs_cap_valid         (fs_cap_valid),
    .fs_cap_y             (fs_cap_y),
    .fs_cap_top           (fs_cap_top),
    .fs_cap_bottom        (fs_cap_bottom),
    .fs_cen_valid         (fs_cen_valid),
    .fs_cen_x             (fs_cen_x),
    .fs_cen_y             (fs_cen_y),
    .fs_cen_ctx           (fs_cen_ctx),
    .fs_cen_field         (fs_cen_field),
    .fs_cen_field_up      (fs_cen_field_up),
    .fs_cen_parity        (fs_cen_parity),
    .fs_fcap_valid        (fs_fcap_valid),
    .fs_fcap_y            (fs_fcap_y),
    .fs_fcap_top          (fs_fcap_top),
    .fs_fcap_bottom       (fs_fcap_bottom),
    .fs_flt_valid         (fs_flt_valid),
    .fs_flt_x             (fs_flt_x),
    .fs_flt_y             (fs_flt_y),
    .fs_flt_ctx           (fs_flt_ctx),
    .hs_go                (hs_go),
    .hs_x_in              (hs_x_in),
    .hs_pix_valid         (hs_pix_valid),
    .hs_left              (hs_left),
    .hs_right             (hs_right),
    .hs_cap_valid         (hs_cap_valid),
    .hs_cap_y             (hs_cap_y),
    .hs_cap_top           (hs_cap_top),
    .hs_cap_bottom        (hs_cap_bottom),
    .hs_cen_valid         (hs_cen_valid),
    .hs_cen_x             (hs_cen_x),
    .hs_cen_y             (hs_cen_y),
    .hs_bcap_valid        (hs_bcap_valid),
    .hs_bcap_y            (hs_bcap_y),
    .hs_bcap_top          (hs_bcap_top),
    .hs_bcap_bottom       (hs_bcap_bottom),
    .hs_box_valid         (hs_box_valid),
    .hs_box_x             (hs_box_x),
    .hs_box_y             (hs_box_y),
    .hs_box_field         (hs_box_field),
    .hs_box_parity        (hs_box_parity),
    .fine_active          (fine_active),
    .coarse_active        (coarse_active),
    .err_fr_dropped       (err_fr_dropped),
    .err_hr_dropped       (err_hr_dropped),
    .err_sos_misplaced    (err_sos_misplaced)
  );

  // COARSE PASS
  dpd_half_lines u_half_lines (
    .clk                  (clk),
    .core_rst             (core_rst),
    .hs_go                (hs_go),
    .hs_x_in              (hs_x_in),
    .hs_left              (hs_left),
    .hs_right             (hs_right),
    .hl_go                (hl_go),
    .hl_left              (hl_left),
    .hl_right             (hl_right)
  );

  dpd_census5 u_census5 (
    .clk                  (clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .hs_go                (hs_go),
    .hs_x_in              (hs_x_in),
    .hs_cap_top           (hs_cap_top),
    .hs_cap_bottom        (hs_cap_bottom),
    .hs_cen_valid         (hs_cen_valid),
    .hs_cen_y             (hs_cen_y),
    .hs_bcap_valid        (hs_bcap_valid),
    .hs_bcap_y            (hs_bcap_y),
    .hs_bcap_top          (hs_bcap_top),
    .hs_bcap_bottom       (hs_bcap_bottom),
    .hs_box_valid         (hs_box_valid),
    .hs_box_x             (hs_box_x),
    .hs_box_field         (hs_box_field),
    .hs_box_parity        (hs_box_parity),
    .hl_go                (hl_go),
    .hl_left              (hl_left),
    .hl_right             (hl_right),
    .c5_go                (c5_go),
    .c5_valid             (c5_valid),
    .c5_x                 (c5_x),
    .c5_y                 (c5_y),
    .c5_census_left       (c5_census_left),
    .c5_census_right      (c5_census_right),
    .c5_side              (c5_side)
  );

  dpd_coarse_cost u_coarse_cost (
    .clk                  (clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .c5_go                (c5_go),
    .c5_valid             (c5_valid),
    .c5_x                 (c5_x),
    .c5_y                 (c5_y),
    .c5_census_left       (c5_census_left),
    .c5_census_right      (c5_census_right),
    .c5_side              (c5_side),
    .cc_go                (cc_go),
    .cc_valid             (cc_valid),
    .cc_x                 (cc_x),
    .cc_y                 (cc_y),
    .cc_cost              (cc_cost),
    .cc_side              (cc_side)
  );

  dpd_coarse_box u_coarse_box (
    .clk                  (clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .cc_go                (cc_go),
    .cc_x                 (cc_x),
    .cc_cost              (cc_cost),
    .cc_side              (cc_side),
    .cb_go                (cb_go),
    .cb_valid             (cb_valid),
    .cb_x                 (cb_x),
    .cb_field             (cb_field),
    .cb_parity            (cb_parity),
    .cb_winner            (cb_winner)
  );

  dpd_coarse_rows u_coarse_rows (
    .clk                  (clk),
    .core_rst             (core_rst),
    .cb_go                (cb_go),
    .cb_valid             (cb_valid),
    .cb_x                 (cb_x),
    .cb_field             (cb_field),
    .cb_parity            (cb_parity),
    .cb_winner            (cb_winner),
    .cd_rd_req            (cd_rd_req),
    .cd_rd_col            (cd_rd_col),
    .cd_rd_word           (cd_rd_word),
    .cd_rd_parity         (cd_rd_parity),
    .cd_row_done          (cd_row_done)
  );

  // FINE PASS
  dpd_fine_lines u_fine_lines (
    .clk                  (clk),
    .core_rst             (core_rst),
    .fs_go                (fs_go),
    .fs_x_in              (fs_x_in),
    .fs_left              (fs_left),
    .fs_right             (fs_right),
    .lines_go             (lines_go),
    .lines_rows           (lines_rows)
  );

  dpd_census7 u_census7 (
    .clk                  (clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .fs_left              (fs_left),
    .fs_right             (fs_right),
    .fs_cap_top           (fs_cap_top),
    .fs_cap_bottom        (fs_cap_bottom),
    .fs_cen_valid         (fs_cen_valid),
    .fs_cen_x             (fs_cen_x),
    .fs_cen_y             (fs_cen_y),
    .fs_cen_ctx           (fs_cen_ctx),
    .fs_cen_field         (fs_cen_field),
    .fs_cen_field_up      (fs_cen_field_up),
    .fs_cen_parity        (fs_cen_parity),
    .fs_fcap_valid        (fs_fcap_valid),
    .fs_fcap_y            (fs_fcap_y),
    .fs_fcap_top          (fs_fcap_top),
    .fs_fcap_bottom       (fs_fcap_bottom),
    .fs_flt_valid         (fs_flt_valid),
    .fs_flt_x             (fs_flt_x),
    .fs_flt_y             (fs_flt_y),
    .fs_flt_ctx           (fs_flt_ctx),
    .lines_go             (lines_go),
    .lines_rows           (lines_rows),
    .c7_go                (c7_go),
    .c7_valid             (c7_valid),
    .c7_x                 (c7_x),
    .c7_y                 (c7_y),
    .c7_ctx               (c7_ctx),
    .c7_census_left       (c7_census_left),
    .c7_census_right      (c7_census_right),
    .c7_luma_c            (c7_luma_c),
    .c7_luma_l            (c7_luma_l),
    .c7_luma_ul           (c7_luma_ul),
    .c7_luma_u            (c7_luma_u),
    .c7_luma_ur           (c7_luma_ur),
    .c7_field             (c7_field),
    .c7_field_up          (c7_field_up),
    .c7_parity            (c7_parity),
    .c7_side              (c7_side)
  );

  dpd_fine_cost u_fine_cost (
    .clk                  (clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .c7_go                (c7_go),
    .c7_valid             (c7_valid),
    .c7_x                 (c7_x),
    .c7_y                 (c7_y),
    .c7_ctx               (c7_ctx),
    .c7_census_left       (c7_census_left),
    .c7_census_right      (c7_census_right),
    .c7_luma_c            (c7_luma_c),
    .c7_luma_l            (c7_luma_l),
    .c7_luma_ul           (c7_luma_ul),
    .c7_luma_u            (c7_luma_u),
    .c7_luma_ur           (c7_luma_ur),
    .c7_field             (c7_field),
    .c7_field_up          (c7_field_up),
    .c7_parity            (c7_parity),
    .c7_side              (c7_side),
    .cd_rd_req            (cd_rd_req),
    .cd_rd_col            (cd_rd_col),
    .cd_rd_word           (cd_rd_word),
    .cd_rd_parity         (cd_rd_parity),
    .fc_go                (fc_go),
    .fc_valid             (fc_valid),
    .fc_x                 (fc_x),
    .fc_y                 (fc_y),
    .fc_ctx               (fc_ctx),
    .fc_cost              (fc_cost),
    .fc_base              (fc_base),
    .fc_base_l            (fc_base_l),
    .fc_base_ul           (fc_base_ul),
    .fc_base_u            (fc_base_u),
    .fc_base_ur           (fc_base_ur),
    .fc_luma_c            (fc_luma_c),
    .fc_luma_l            (fc_luma_l),
    .fc_luma_ul           (fc_luma_ul),
    .fc_luma_u            (fc_luma_u),
    .fc_luma_ur           (fc_luma_ur),
    .fc_side              (fc_side),
    .err_parity           (err_parity)
  );

  dpd_sgm #(
    .LANES (LANES)
  ) u_sgm (
    .clk                  (clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .fc_go                (fc_go),
    .fc_valid             (fc_valid),
    .fc_x                 (fc_x),
    .fc_y                 (fc_y),
    .fc_ctx               (fc_ctx),
    .fc_cost              (fc_cost),
    .fc_base              (fc_base),
    .fc_base_l            (fc_base_l),
    .fc_base_ul           (fc_base_ul),
    .fc_base_u            (fc_base_u),
    .fc_base_ur           (fc_base_ur),
    .fc_luma_c            (fc_luma_c),
    .fc_luma_l            (fc_luma_l),
    .fc_luma_ul           (fc_luma_ul),
    .fc_luma_u            (fc_luma_u),
    .fc_luma_ur           (fc_luma_ur),
    .fc_side              (fc_side),
    .ctx0_p1              (ctx0_p1),
    .ctx0_p2              (ctx0_p2),
    .ctx0_p2_edge         (ctx0_p2_edge),
    .ctx0_edge_thresh     (ctx0_edge_thresh),
    .ctx1_p1              (ctx1_p1),
    .ctx1_p2              (ctx1_p2),
    .ctx1_p2_edge         (ctx1_p2_edge),
    .ctx1_edge_thresh     (ctx1_edge_thresh),
    .sg_go                (sg_go),
    .sg_valid             (sg_valid),
    .sg_x                 (sg_x),
    .sg_y                 (sg_y),
    .sg_ctx               (sg_ctx),
    .sg_sum               (sg_sum),
    .sg_base              (sg_base),
    .sg_luma              (sg_luma),
    .sg_side              (sg_side)
  );

  dpd_select u_select (
    .clk                  (clk),
    .core_rst             (core_rst),
    .sg_go                (sg_go),
    .sg_valid             (sg_valid),
    .sg_x                 (sg_x),
    .sg_y                 (sg_y),
    .sg_ctx               (sg_ctx),
    .sg_sum               (sg_sum),
    .sg_base              (sg_base),
    .sg_luma              (sg_luma),
    .sg_side              (sg_side),
    .ctx0_conf_gain       (ctx0_conf_gain),
    .ctx1_conf_gain       (ctx1_conf_gain),
    .se_go                (se_go),
    .se_valid             (se_valid),
    .se_x                 (se_x),
    .se_y                 (se_y),
    .se_ctx               (se_ctx),
    .se_disp              (se_disp),
    .se_conf              (se_conf),
    .se_luma              (se_luma),
    .se_side              (se_side)
  );

  dpd_filter u_filter (
    .clk                  (clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .se_go                (se_go),
    .se_valid             (se_valid),
    .se_x                 (se_x),
    .se_y                 (se_y),
    .se_ctx               (se_ctx),
    .se_disp              (se_disp),
    .se_conf              (se_conf),
    .se_luma              (se_luma),
    .se_side              (se_side),
    .ctx0_h               (ctx0_h),
    .ctx0_filt_edge       (ctx0_filt_edge),
    .ctx0_filt_conf       (ctx0_filt_conf),
    .ctx1_h               (ctx1_h),
    .ctx1_filt_edge       (ctx1_filt_edge),
    .ctx1_filt_conf       (ctx1_filt_conf),
    .fl_go                (fl_go),
    .fl_valid             (fl_valid),
    .fl_x                 (fl_x),
    .fl_y                 (fl_y),
    .fl_ctx               (fl_ctx),
    .fl_disp              (fl_disp),
    .fl_conf              (fl_conf),
    .fl_first             (fl_first),
    .fl_last_col          (fl_last_col),
    .fl_last              (fl_last)
  );

  // OUTPUT
  dpd_output u_output (
    .clk                  (clk),
    .core_rst             (core_rst),
    .fs_go                (fs_go),
    .out_space_ok         (out_space_ok),
    .fl_go                (fl_go),
    .fl_valid             (fl_valid),
    .fl_x                 (fl_x),
    .fl_y                 (fl_y),
    .fl_ctx               (fl_ctx),
    .fl_disp              (fl_disp),
    .fl_conf              (fl_conf),
    .fl_first             (fl_first),
    .fl_last_col          (fl_last_col),
    .fl_last              (fl_last),
    .ctx0_table           (ctx0_table),
    .ctx1_table           (ctx1_table),
    .tab_sel              (tab_sel),
    .tab_index            (tab_index),
    .tab_lo               (tab_lo),
    .tab_hi               (tab_hi),
    .stripe_start         (stripe_start),
    .stripe_start_table   (stripe_start_table),
    .stripe_done          (stripe_done),
    .out_valid_q          (out_valid_q),
    .out_ready            (out_ready),
    .out_data             (out_data)
  );

  // REGISTERS
  dpd_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                  (clk),
    .core_rst             (core_rst),
    .req                  (req),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .ack                  (ack),
    .ack_rdata            (ack_rdata),
    .ack_err              (ack_err),
    .core_active          (core_active),
    .enable               (enable),
    .push_go              (push_go),
    .push_stripe          (push_stripe),
    .push_base            (push_base),
    .push_h               (push_h),
    .q_count              (q_count),
    .q_stripe             (q_stripe),
    .q_base               (q_base),
    .q_h                  (q_h),
    .pair_go              (pair_go),
    .pair_ctx             (pair_ctx),
    .drop_go              (drop_go),
    .fine_active          (fine_active),
    .coarse_active        (coarse_active),
    .err_fr_dropped       (err_fr_dropped),
    .err_hr_dropped       (err_hr_dropped),
    .err_sos_misplaced    (err_sos_misplaced),
    .err_parity           (err_parity),
    .stripe_start         (stripe_start),
    .stripe_start_table   (stripe_start_table),
    .stripe_done          (stripe_done),
    .tab_sel              (tab_sel),
    .tab_index            (tab_index),
    .tab_lo               (tab_lo),
    .tab_hi               (tab_hi),
    .ctx0_h               (ctx0_h),
    .ctx0_p1              (ctx0_p1),
    .ctx0_p2              (ctx0_p2),
    .ctx0_p2_edge         (ctx0_p2_edge),
    .ctx0_edge_thresh     (ctx0_edge_thresh),
    .ctx0_conf_gain       (ctx0_conf_gain),
    .ctx0_filt_edge       (ctx0_filt_edge),
    .ctx0_filt_conf       (ctx0_filt_conf),
    .ctx0_table           (ctx0_table),
    .ctx1_h               (ctx1_h),
    .ctx1_p1              (ctx1_p1),
    .ctx1_p2              (ctx1_p2),
    .ctx1_p2_edge         (ctx1_p2_edge),
    .ctx1_edge_thresh     (ctx1_edge_thresh),
    .ctx1_conf_gain       (ctx1_conf_gain),
    .ctx1_filt_edge       (ctx1_filt_edge),
    .ctx1_filt_conf       (ctx1_filt_conf),
    .ctx1_table           (ctx1_table)
  );

  // APB BRIDGE
  dpd_apb_bridge u_apb_bridge (
    .pclk                 (pclk),
    .prst_n               (presetn_sync),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .req                  (req),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .ack                  (ack),
    .ack_rdata            (ack_rdata),
    .ack_err              (ack_err),
    .core_active          (core_active)
  );

  // HANDSHAKE OUTPUTS
  // Each handshake output is gated by a reset synchroniser of its own, which falls with rst_n, so no
  // beat moves at the edge where a reset begins. One synchroniser per port lets each sit beside its
  // pins: the west and east ports are 300 um apart.
  wire fr_port_rst_n;
  wire hr_port_rst_n;
  wire out_port_rst_n;

  dpd_reset_sync u_fr_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (fr_port_rst_n)
  );

  dpd_reset_sync u_hr_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (hr_port_rst_n)
  );

  dpd_reset_sync u_out_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (out_port_rst_n)
  );

  assign fr_ready = fr_ready_q & fr_port_rst_n;
  assign hr_ready = hr_ready_q & hr_port_rst_n;
  assign out_valid = out_valid_q & out_port_rst_n;

  // SCAN
  // Chains are stitched in the layout flow.
  assign scan_out = 16'd0;

endmodule
