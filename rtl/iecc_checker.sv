// Inline-ECC read checker for one LPDDR4 channel.
module iecc_checker #(
  parameter int WINDOW_DEPTH = 40
) (
  input  logic         core_clk,
  input  logic         lite_clk_en,
  input  logic         core_rst_n,
  input  logic         lite_rst_n,

  input  logic         req_valid,
  input  logic [7:0]   req_id,
  input  logic [31:0]  req_addr,
  output logic         req_ready,
  output logic [5:0]   req_slot,

  output logic         axi_rvalid,
  output logic [127:0] axi_rdata,
  output logic [7:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  input  logic         axi_rready,

  input  logic         phy_valid,
  input  logic [6:0]   phy_tag,
  input  logic [127:0] phy_data,

  output logic         chk_req_valid,
  output logic [25:0]  chk_req_addr,
  output logic [6:0]   chk_req_tag,
  input  logic         chk_req_ready,

  input  logic         chk_inv_valid,
  input  logic [25:0]  chk_inv_addr,
  output logic         chk_inv_ready,

  input  logic         csr_awvalid,
  input  logic [11:0]  csr_awaddr,
  output logic         csr_awready,
  input  logic         csr_wvalid,
  input  logic [31:0]  csr_wdata,
  input  logic [3:0]   csr_wstrb,
  output logic         csr_wready,
  output logic         csr_bvalid,
  output logic [1:0]   csr_bresp,
  input  logic         csr_bready,
  input  logic         csr_arvalid,
  input  logic [11:0]  csr_araddr,
  output logic         csr_arready,
  output logic         csr_rvalid,
  output logic [31:0]  csr_rdata,
  output logic [1:0]   csr_rresp,
  input  logic         csr_rready,
  output logic         csr_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CORE RESET
  logic         core_reset_n;
  logic         core_run;
  logic         draining;

  // REQUEST TRACKER TO WINDOW AND DIRECTORY
  logic         req_accept;
  logic         alloc_valid;
  logic [5:0]   alloc_slot;
  logic [7:0]   alloc_id;
  logic [25:0]  alloc_line_addr;
  logic         entry_free;
  logic         lookup_valid;
  logic [5:0]   lookup_slot;
  logic [1:0]   lookup_mode;
  logic [25:0]  lookup_check_addr;
  logic [25:0]  lookup_next_addr;
  logic [3:0]   lookup_field;
  logic         tracker_idle;
  logic         inv_waiting;
  logic         inv_load;
  logic [25:0]  inv_load_addr;

  // DIRECTORY TO WINDOW
  logic         info_valid;
  logic [5:0]   info_slot;
  logic [1:0]   info_mode;
  logic [5:0]   info_check_slot;
  logic [3:0]   info_field;
  logic [63:0]  check_present;
  logic [63:0]  check_filling;
  logic         fetch_idle;
  logic         release_valid;
  logic [5:0]   release_slot;

  // LAYOUT TABLE PORT
  logic         tbl_write;
  logic [5:0]   tbl_index;
  logic [31:0]  tbl_wdata;
  logic [3:0]   tbl_wstrb;
  logic [63:0]  tbl_read_select;
  logic [31:0]  tbl_read_data;
  logic         table_en;
  logic         unmapped;
  logic         prot_drop;
  logic         idle;

  // RETURN PATH
  logic         dret_valid;
  logic [5:0]   dret_slot;
  logic         dret_accept;
  logic         cret_valid;
  logic [5:0]   cret_slot;
  logic         cret_accept;
  logic [1:0]   ret_beat;
  logic         st_write_enable;
  logic [7:0]   st_write_addr;
  logic [127:0] st_write_data;
  logic         cb_write_enable;
  logic [7:0]   cb_write_addr;
  logic [127:0] cb_write_data;

  // RETIRE PATH
  logic         rd_credit;
  logic         rt_issue;
  logic [5:0]   rt_slot;
  logic [1:0]   rt_beat;
  logic         rt_last;
  logic         rt_first;
  logic [7:0]   rt_id;
  logic [1:0]   rt_mode;
  logic [25:0]  rt_line_addr;
  logic [5:0]   rt_check_slot;
  logic [3:0]   rt_field;
  logic [127:0] staging_data;
  logic [127:0] check_line_words;
  logic         field_load;
  logic [1:0]   field_rotate;
  logic [2:0]   field_shift;
  logic         field_packed;
  logic [63:0]  check_field;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [7:0]   beat_id;
  logic [1:0]   beat_resp;
  logic         beat_last;

  // ERROR EVENTS
  logic [1:0]   err_ce;
  logic [1:0]   err_ue;
  logic         err_packed;
  logic [1:0]   err_beat;
  logic [7:0]   err_id;
  logic [25:0]  err_line_addr;
  logic [8:0]   err_syndrome0;
  logic [8:0]   err_syndrome1;

  // Chains are stitched at scan insertion.
  assign scan_out = 8'd0;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  // REQUEST SIDE
  request_tracker #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_request_tracker (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .core_run          (core_run),
    .scan_en           (scan_en),
    .draining          (draining),
    .table_en          (table_en),
    .req_valid         (req_valid),
    .req_id            (req_id),
    .req_addr          (req_addr),
    .req_ready         (req_ready),
    .req_slot          (req_slot),
    .req_accept        (req_accept),
    .alloc_valid       (alloc_valid),
    .alloc_slot        (alloc_slot),
    .alloc_id          (alloc_id),
    .alloc_line_addr   (alloc_line_addr),
    .entry_free        (entry_free),
    .lookup_valid      (lookup_valid),
    .lookup_slot       (lookup_slot),
    .lookup_mode       (lookup_mode),
    .lookup_check_addr (lookup_check_addr),
    .lookup_next_addr  (lookup_next_addr),
    .lookup_field      (lookup_field),
    .tracker_idle      (tracker_idle),
    .inv_waiting       (inv_waiting),
    .inv_load          (inv_load),
    .inv_load_addr     (inv_load_addr),
    .tbl_write         (tbl_write),
    .tbl_index         (tbl_index),
    .tbl_wdata         (tbl_wdata),
    .tbl_wstrb         (tbl_wstrb),
    .tbl_read_select   (tbl_read_select),
    .tbl_read_data     (tbl_read_data),
    .unmapped          (unmapped)
  );

  check_line_directory u_check_line_directory (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .draining          (draining),
    .lookup_valid      (lookup_valid),
    .lookup_slot       (lookup_slot),
    .lookup_mode       (lookup_mode),
    .lookup_check_addr (lookup_check_addr),
    .lookup_next_addr  (lookup_next_addr),
    .lookup_field      (lookup_field),
    .info_valid        (info_valid),
    .info_slot         (info_slot),
    .info_mode         (info_mode),
    .info_check_slot   (info_check_slot),
    .info_field        (info_field),
    .release_valid     (release_valid),
    .release_slot      (release_slot),
    .cret_valid        (cret_valid),
    .cret_slot         (cret_slot),
    .cret_accept       (cret_accept),
    .check_present     (check_present),
    .check_filling     (check_filling),
    .chk_req_valid     (chk_req_valid),
    .chk_req_addr      (chk_req_addr),
    .chk_req_tag       (chk_req_tag),
    .chk_req_ready     (chk_req_ready),
    .chk_inv_valid     (chk_inv_valid),
    .chk_inv_addr      (chk_inv_addr),
    .chk_inv_ready     (chk_inv_ready),
    .tracker_idle      (tracker_idle),
    .inv_waiting       (inv_waiting),
    .inv_load          (inv_load),
    .inv_load_addr     (inv_load_addr),
    .fetch_idle        (fetch_idle)
  );

  ordered_window #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_ordered_window (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .draining        (draining),
    .req_accept      (req_accept),
    .req_slot        (req_slot),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .alloc_id        (alloc_id),
    .alloc_line_addr (alloc_line_addr),
    .entry_free      (entry_free),
    .info_valid      (info_valid),
    .info_slot       (info_slot),
    .info_mode       (info_mode),
    .info_check_slot (info_check_slot),
    .info_field      (info_field),
    .dret_valid      (dret_valid),
    .dret_slot       (dret_slot),
    .dret_accept     (dret_accept),
    .cret_valid      (cret_valid),
    .cret_slot       (cret_slot),
    .cret_accept     (cret_accept),
    .check_present   (check_present),
    .check_filling   (check_filling),
    .fetch_idle      (fetch_idle),
    .idle            (idle),
    .prot_drop       (prot_drop),
    .rd_credit       (rd_credit),
    .rt_issue        (rt_issue),
    .rt_slot         (rt_slot),
    .rt_beat         (rt_beat),
    .rt_last         (rt_last),
    .rt_first        (rt_first),
    .rt_id           (rt_id),
    .rt_mode         (rt_mode),
    .rt_line_addr    (rt_line_addr),
    .rt_check_slot   (rt_check_slot),
    .rt_field        (rt_field),
    .release_valid   (release_valid),
    .release_slot    (release_slot)
  );

  // RETURN SIDE
  phy_return u_phy_return (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .draining        (draining),
    .phy_valid       (phy_valid),
    .phy_tag         (phy_tag),
    .phy_data        (phy_data),
    .dret_valid      (dret_valid),
    .dret_slot       (dret_slot),
    .cret_valid      (cret_valid),
    .cret_slot       (cret_slot),
    .ret_beat        (ret_beat),
    .dret_accept     (dret_accept),
    .cret_accept     (cret_accept),
    .st_write_enable (st_write_enable),
    .st_write_addr   (st_write_addr),
    .st_write_data   (st_write_data),
    .cb_write_enable (cb_write_enable),
    .cb_write_addr   (cb_write_addr),
    .cb_write_data   (cb_write_data)
  );

  staging_buffer u_staging_buffer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .write_enable (st_write_enable),
    .write_addr   (st_write_addr),
    .write_data   (st_write_data),
    .read_enable  (rt_issue),
    .read_addr    ({rt_slot, rt_beat}),
    .read_data    (staging_data)
  );

  check_line_buffer u_check_line_buffer (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_enable  (cb_write_enable),
    .write_addr    (cb_write_addr),
    .write_data    (cb_write_data),
    .rt_issue      (rt_issue),
    .rt_first      (rt_first),
    .rt_check_slot (rt_check_slot),
    .rt_mode       (rt_mode),
    .rt_field      (rt_field),
    .read_data     (check_line_words),
    .field_load    (field_load),
    .field_rotate  (field_rotate),
    .field_shift   (field_shift),
    .field_packed  (field_packed)
  );

  check_field_unpacker u_check_field_unpacker (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .line_words   (check_line_words),
    .field_load   (field_load),
    .field_rotate (field_rotate),
    .field_shift  (field_shift),
    .field_packed (field_packed),
    .check_field  (check_field)
  );

  // DECODE AND OUTPUT
  ecc_decoder u_ecc_decoder (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .rt_issue      (rt_issue),
    .rt_beat       (rt_beat),
    .rt_last       (rt_last),
    .rt_id         (rt_id),
    .rt_mode       (rt_mode),
    .rt_line_addr  (rt_line_addr),
    .staging_data  (staging_data),
    .check_field   (check_field),
    .out_valid     (beat_valid),
    .out_data      (beat_data),
    .out_id        (beat_id),
    .out_resp      (beat_resp),
    .out_last      (beat_last),
    .err_ce        (err_ce),
    .err_ue        (err_ue),
    .err_packed    (err_packed),
    .err_beat      (err_beat),
    .err_id        (err_id),
    .err_line_addr (err_line_addr),
    .err_syndrome0 (err_syndrome0),
    .err_syndrome1 (err_syndrome1)
  );

  read_output u_read_output (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .rt_issue   (rt_issue),
    .rd_credit  (rd_credit),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_id    (beat_id),
    .beat_resp  (beat_resp),
    .beat_last  (beat_last),
    .axi_rready (axi_rready),
    .axi_rvalid (axi_rvalid),
    .axi_rdata  (axi_rdata),
    .axi_rid    (axi_rid),
    .axi_rresp  (axi_rresp),
    .axi_rlast  (axi_rlast)
  );

  // CONTROL PORT
  control_regs #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_control_regs (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .lite_clk_en     (lite_clk_en),
    .lite_rst_n      (lite_rst_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_awaddr      (csr_awaddr),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_bvalid      (csr_bvalid),
    .csr_bresp       (csr_bresp),
    .csr_bready      (csr_bready),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_araddr      (csr_araddr),
    .csr_rvalid      (csr_rvalid),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .csr_rready      (csr_rready),
    .csr_irq         (csr_irq),
    .tbl_write       (tbl_write),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_wstrb       (tbl_wstrb),
    .tbl_read_select (tbl_read_select),
    .tbl_read_data   (tbl_read_data),
    .table_en        (table_en),
    .core_run        (core_run),
    .unmapped        (unmapped),
    .prot_drop       (prot_drop),
    .idle            (idle),
    .err_ce          (err_ce),
    .err_ue          (err_ue),
    .err_packed      (err_packed),
    .err_beat        (err_beat),
    .err_id          (err_id),
    .err_line_addr   (err_line_addr),
    .err_syndrome0   (err_syndrome0),
    .err_syndrome1   (err_syndrome1),
    .draining        (draining)
  );

endmodule
