// Foglia-CCP transmit pacer

module foglia_ccp #(
  parameter int RELEASE_QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic         cmp_valid,
  output logic         cmp_ready,
  input  logic [127:0] cmp_data,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [63:0]  desc_data,

  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [11:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Core reset and memory clear
  logic        core_rst;
  logic        phase;
  logic        sweep;
  logic [7:0]  sweep_addr;

  // Admission, cycle X
  logic        adm_valid;
  logic [9:0]  adm_flow;
  logic [19:0] adm_rtt;
  logic [15:0] adm_seg_len;

  // Filter to rate, cycle X + 9
  logic        nrm_valid;
  logic [9:0]  nrm_flow;
  logic [15:0] nrm_seg_len;
  logic        nrm_first;
  logic [1:0]  nrm_region;
  logic        nrm_grad_pos;
  logic [2:0]  nrm_neg_count;
  logic [15:0] nrm_term;

  // Rate to divider, cycle X + 14
  logic        div_valid;
  logic [15:0] div_seg_len;
  logic [19:0] div_rate;

  // Rate and divider to calendar, cycle X + 22
  logic        ns_valid;
  logic [9:0]  ns_flow;
  logic [19:0] ns_rate;
  logic        ns_first;
  logic        gap_valid;
  logic [23:0] ns_gap;

  // Calendar status
  logic [19:0] held_rate;
  logic        cal_room;
  logic        cal_empty;
  logic [31:0] now;

  // Commit marker
  logic        commit_req;
  logic        marker_admit;

  // Active configuration
  logic        cfg_enable;
  logic [2:0]  cfg_ewma_shift;
  logic [19:0] cfg_t_low;
  logic [19:0] cfg_t_high;
  logic [15:0] cfg_beta;
  logic [15:0] cfg_add_step;
  logic [3:0]  cfg_hai_factor;
  logic [2:0]  cfg_hai_run;
  logic [19:0] cfg_min_rate;
  logic [19:0] cfg_max_rate;
  logic [19:0] cfg_init_rate;
  logic [3:0]  cfg_scrub_shift;
  logic [3:0]  cfg_slot_shift;
  logic        cfg_slot_shift_load;

  // Counter events
  logic        ev_cmp;
  logic        ev_hold;
  logic        ev_desc;
  logic        ev_merge;
  logic        ev_drop;

  ccp_intake u_intake (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .cmp_valid    (cmp_valid),
    .cmp_ready    (cmp_ready),
    .cmp_data     (cmp_data),
    .core_rst     (core_rst),
    .phase        (phase),
    .sweep        (sweep),
    .sweep_addr   (sweep_addr),
    .cfg_enable   (cfg_enable),
    .commit_req   (commit_req),
    .marker_admit (marker_admit),
    .cal_room     (cal_room),
    .adm_valid    (adm_valid),
    .adm_flow     (adm_flow),
    .adm_rtt      (adm_rtt),
    .adm_seg_len  (adm_seg_len),
    .ev_cmp       (ev_cmp),
    .ev_hold      (ev_hold)
  );

  ccp_filter u_filter (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .sweep          (sweep),
    .sweep_addr     (sweep_addr),
    .adm_valid      (adm_valid),
    .adm_flow       (adm_flow),
    .adm_rtt        (adm_rtt),
    .adm_seg_len    (adm_seg_len),
    .cfg_ewma_shift (cfg_ewma_shift),
    .cfg_t_low      (cfg_t_low),
    .cfg_t_high     (cfg_t_high),
    .nrm_valid      (nrm_valid),
    .nrm_flow       (nrm_flow),
    .nrm_seg_len    (nrm_seg_len),
    .nrm_first      (nrm_first),
    .nrm_region     (nrm_region),
    .nrm_grad_pos   (nrm_grad_pos),
    .nrm_neg_count  (nrm_neg_count),
    .nrm_term       (nrm_term)
  );

  ccp_rate u_rate (
    .clk            (clk),
    .core_rst       (core_rst),
    .scan_en        (scan_en),
    .nrm_valid      (nrm_valid),
    .nrm_flow       (nrm_flow),
    .nrm_seg_len    (nrm_seg_len),
    .nrm_first      (nrm_first),
    .nrm_region     (nrm_region),
    .nrm_grad_pos   (nrm_grad_pos),
    .nrm_neg_count  (nrm_neg_count),
    .nrm_term       (nrm_term),
    .cfg_beta       (cfg_beta),
    .cfg_add_step   (cfg_add_step),
    .cfg_hai_factor (cfg_hai_factor),
    .cfg_hai_run    (cfg_hai_run),
    .cfg_min_rate   (cfg_min_rate),
    .cfg_max_rate   (cfg_max_rate),
    .cfg_init_rate  (cfg_init_rate),
    .held_rate      (held_rate),
    .div_valid      (div_valid),
    .div_seg_len    (div_seg_len),
    .div_rate       (div_rate),
    .ns_valid       (ns_valid),
    .ns_flow        (ns_flow),
    .ns_rate        (ns_rate),
    .ns_first       (ns_first)
  );

  ccp_gap u_gap (
    .clk       (clk),
    .core_rst  (core_rst),
    .scan_en   (scan_en),
    .in_valid  (div_valid),
    .in_seg_len(div_seg_len),
    .in_rate   (div_rate),
    .out_valid (gap_valid),
    .out_gap   (ns_gap)
  );

  ccp_calendar #(
    .RELEASE_QUEUE_DEPTH (RELEASE_QUEUE_DEPTH)
  ) u_calendar (
    .clk                 (clk),
    .core_rst            (core_rst),
    .scan_en             (scan_en),
    .phase               (phase),
    .sweep               (sweep),
    .sweep_addr          (sweep_addr),
    .adm_valid           (adm_valid),
    .adm_flow            (adm_flow),
    .held_rate           (held_rate),
    .ns_valid            (ns_valid),
    .ns_flow             (ns_flow),
    .ns_rate             (ns_rate),
    .ns_first            (ns_first),
    .ns_gap              (ns_gap),
    .cfg_slot_shift      (cfg_slot_shift),
    .cfg_slot_shift_load (cfg_slot_shift_load),
    .cfg_scrub_shift     (cfg_scrub_shift),
    .cal_room            (cal_room),
    .cal_empty           (cal_empty),
    .now                 (now),
    .desc_valid          (desc_valid),
    .desc_ready          (desc_ready),
    .desc_data           (desc_data),
    .ev_desc             (ev_desc),
    .ev_merge            (ev_merge),
    .ev_drop             (ev_drop)
  );

  ccp_regs u_regs (
    .axi_clk             (axi_clk),
    .axi_rst_n           (axi_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .clk                 (clk),
    .core_rst            (core_rst),
    .sweep               (sweep),
    .commit_req          (commit_req),
    .marker_admit        (marker_admit),
    .cal_empty           (cal_empty),
    .now                 (now),
    .cfg_enable          (cfg_enable),
    .cfg_ewma_shift      (cfg_ewma_shift),
    .cfg_t_low           (cfg_t_low),
    .cfg_t_high          (cfg_t_high),
    .cfg_beta            (cfg_beta),
    .cfg_add_step        (cfg_add_step),
    .cfg_hai_factor      (cfg_hai_factor),
    .cfg_hai_run         (cfg_hai_run),
    .cfg_min_rate        (cfg_min_rate),
    .cfg_max_rate        (cfg_max_rate),
    .cfg_init_rate       (cfg_init_rate),
    .cfg_scrub_shift     (cfg_scrub_shift),
    .cfg_slot_shift      (cfg_slot_shift),
    .cfg_slot_shift_load (cfg_slot_shift_load),
    .ev_cmp              (ev_cmp),
    .ev_hold             (ev_hold),
    .ev_desc             (ev_desc),
    .ev_merge            (ev_merge),
    .ev_drop             (ev_drop)
  );

  // Scan chains are stitched in the layout
  assign scan_out = 8'h00;

endmodule
