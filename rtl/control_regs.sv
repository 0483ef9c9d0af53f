// Control port, lite clock, error counters, error log and interrupt.
module control_regs
  import iecc_pkg::*;
#(
  parameter int WINDOW_DEPTH = 40
) (
  input  logic        core_clk,
  // The synchronized core reset is also sampled as data, to make the run signal of the core side.
  // verilator lint_off SYNCASYNCNET
  input  logic        core_rst_n,         // synchronized core reset
  // verilator lint_on SYNCASYNCNET
  input  logic        lite_clk_en,
  input  logic        lite_rst_n,         // reset pin of the control port
  input  logic        scan_en,
  input  logic        test_mode,

  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  output logic [1:0]  csr_bresp,
  input  logic        csr_bready,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  input  logic        csr_rready,
  output logic        csr_irq,

  output logic        tbl_write,
  output logic [5:0]  tbl_index,          // {region, register}
  output logic [31:0] tbl_wdata,
  output logic [3:0]  tbl_wstrb,
  output logic [63:0] tbl_read_select,    // one-hot word, from the lite side
  input  logic [31:0] tbl_read_data,      // registered beside the table
  output logic        table_en,
  output logic        core_run,

  input  logic        unmapped,
  input  logic        prot_drop,
  input  logic        idle,
  input  logic [1:0]  err_ce,
  input  logic [1:0]  err_ue,
  input  logic        err_packed,
  input  logic [1:0]  err_beat,
  input  logic [7:0]  err_id,
  input  logic [25:0] err_line_addr,
  input  logic [8:0]  err_syndrome0,
  input  logic [8:0]  err_syndrome1,

  output logic        draining
);

  localparam int DRAIN_COUNT_WIDTH = $clog2(RESET_DRAIN_CYCLES);

  localparam logic [9:0] INDEX_CTRL         = 10'h000;
  localparam logic [9:0] INDEX_STATUS       = 10'h001;
  localparam logic [9:0] INDEX_IRQ_STATUS   = 10'h002;
  localparam logic [9:0] INDEX_IRQ_ENABLE   = 10'h003;
  localparam logic [9:0] INDEX_CE_COUNT     = 10'h004;
  localparam logic [9:0] INDEX_UE_COUNT     = 10'h005;
  localparam logic [9:0] INDEX_PROT_COUNT   = 10'h006;
  localparam logic [9:0] INDEX_CE_THRESHOLD = 10'h007;
  localparam logic [9:0] INDEX_LOG_STATUS   = 10'h008;
  localparam logic [9:0] INDEX_LOG_ADDR     = 10'h009;
  localparam logic [9:0] INDEX_INFO         = 10'h00A;
  localparam logic [3:0] TABLE_PAGE         = 4'h1;   // 0x100 to 0x1FC
  localparam logic [7:0] MAP_VERSION        = 8'h02;

  logic        lite_clk;
  logic        lite_run;
  logic        lite_gate_enable;
  logic        lite_clk_en_q;
  logic        lite_edge_q;
  logic        phase_error;
  logic        unused_test_mode;

  logic        write_pulse;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [9:0]  read_index;
  logic [31:0] read_data;
  logic [31:0] read_data_q;
  logic [31:0] lite_read_data;
  logic        write_take;

  logic        table_write_q;
  logic        ctrl_write_q;
  logic        irq_status_write_q;
  logic        irq_enable_write_q;
  logic        ce_clear_q;
  logic        ue_clear_q;
  logic        prot_clear_q;
  logic        log_clear_q;

  logic        table_en_q;
  logic [4:0]  irq_status_q;
  logic [4:0]  irq_enable_q;
  logic [4:0]  irq_set;
  logic [4:0]  irq_clear;
  logic        irq_pending_q;
  logic        idle_q;
  logic        draining_q;
  logic        draining_status_q;
  logic [DRAIN_COUNT_WIDTH-1:0] drain_count;

  logic [1:0]  ce_events_q;
  logic [1:0]  ue_events_q;
  logic        prot_event_q;
  logic [31:0] ce_count;
  logic [31:0] ue_count;
  logic [31:0] prot_count;
  logic [23:0] log_status;
  logic [25:0] log_addr;
  logic        irq_ce_next;
  logic [15:0] ce_threshold_value;

  // LITE CLOCK
  // A high lite_clk_en only opens the gate after a low cycle, so two high cycles never make a short lite cycle.
  always_ff @(posedge core_clk) begin
    lite_clk_en_q <= lite_clk_en;
    lite_edge_q   <= lite_gate_enable;
  end

  assign lite_gate_enable = lite_clk_en & ~lite_clk_en_q;
  assign phase_error      = lite_clk_en & lite_clk_en_q;

  clock_gate u_lite_clock_gate (
    .clk         (core_clk),
    .enable      (lite_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (lite_clk)
  );

  // RUN SIGNALS
  // Scan flops control both run signals directly, so neither needs a test-mode bypass.
  assign unused_test_mode = test_mode;

  // The lite side has no asynchronous reset, so a lite reset takes effect on lite_clk edges only.
  run_sync u_lite_run_sync (
    .clk      (lite_clk),
    .rst_n_in (lite_rst_n),
    .run      (lite_run)
  );

  // Every core register that the lite side samples changes only on an edge, and registers with
  // an asynchronous reset are at least two flops away from it.
  run_sync u_core_run_sync (
    .clk      (core_clk),
    .rst_n_in (core_rst_n),
    .run      (core_run)
  );

  // AXI4-LITE SLAVE
  lite_slave u_lite_slave (
    .clk         (lite_clk),
    .run         (lite_run),
    .core_run    (core_run),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bresp   (csr_bresp),
    .csr_bready  (csr_bready),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .csr_rready  (csr_rready),
    .csr_irq     (csr_irq),
    .write_pulse (write_pulse),
    .write_index (write_index),
    .write_data  (write_data),
    .write_strb  (write_strb),
    .read_index  (read_index),
    .read_select (tbl_read_select),
    .read_data   (lite_read_data),
    .irq_pending (irq_pending_q)
  );

  // WRITE STROBES
  // The pulse lasts one lite cycle, and lite_edge_q is high in exactly one core cycle of it.
  assign write_take = write_pulse & lite_edge_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      table_write_q      <= 1'b0;
      ctrl_write_q       <= 1'b0;
      irq_status_write_q <= 1'b0;
      irq_enable_write_q <= 1'b0;
      ce_clear_q         <= 1'b0;
      ue_clear_q         <= 1'b0;
      prot_clear_q       <= 1'b0;
      log_clear_q        <= 1'b0;
    end else begin
      table_write_q      <= write_take & (write_index[9:6] == TABLE_PAGE);
      ctrl_write_q       <= write_take & (write_index == INDEX_CTRL) & write_strb[0];
      irq_status_write_q <= write_take & (write_index == INDEX_IRQ_STATUS) & write_strb[0];
      irq_enable_write_q <= write_take & (write_index == INDEX_IRQ_ENABLE) & write_strb[0];
      ce_clear_q         <= write_take & (write_index == INDEX_CE_COUNT) & (|write_strb);
      ue_clear_q         <= write_take & (write_index == INDEX_UE_COUNT) & (|write_strb);
      prot_clear_q       <= write_take & (write_index == INDEX_PROT_COUNT) & (|write_strb);
      log_clear_q        <= write_take & (write_index == INDEX_LOG_STATUS) & write_strb[0] & write_data[0];
    end
  end

  // The holding registers stay put until the B handshake, so the strobe cycle still sees them.
  assign tbl_write = table_write_q;
  assign tbl_index = write_index[5:0];
  assign tbl_wdata = write_data;
  assign tbl_wstrb = write_strb;

  // DRAIN
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drain_count <= '0;
      draining_q  <= 1'b1;
    end else if (draining_q) begin
      drain_count <= drain_count + 1'b1;
      if (drain_count == DRAIN_COUNT_WIDTH'(RESET_DRAIN_CYCLES - 1)) begin
        draining_q <= 1'b0;
      end
    end
  end

  assign draining = draining_q;

  // CORE REGISTERS
  // IRQ_STATUS.CE takes its whole next state from u_ce_threshold.
  assign irq_set   = {unmapped, phase_error, prot_drop, |err_ue, 1'b0};
  assign irq_clear = irq_status_write_q ? write_data[4:0] : 5'b0;

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      table_en_q        <= 1'b0;
      irq_status_q      <= '0;
      irq_enable_q      <= '0;
      idle_q            <= 1'b1;
      draining_status_q <= 1'b1;
    end else begin
      if (ctrl_write_q) begin
        table_en_q <= write_data[0];
      end
      irq_status_q <= {(irq_status_q[4:1] & ~irq_clear[4:1]) | irq_set[4:1], irq_ce_next};
      if (irq_enable_write_q) begin
        irq_enable_q <= write_data[4:0];
      end
      idle_q            <= idle;
      draining_status_q <= draining_q;
    end
  end

  assign table_en = table_en_q;

  always_ff @(posedge core_clk) begin
    if (!core_run) begin
      irq_pending_q <= 1'b0;
    end else begin
      irq_pending_q <= |(irq_status_q & irq_enable_q);
    end
  end

  // COUNTERS AND LOG
  // The counters take the events one cycle late, because the decoder drives them from its correction logic.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ce_events_q  <= '0;
      ue_events_q  <= '0;
      prot_event_q <= 1'b0;
    end else begin
      ce_events_q  <= err_ce;
      ue_events_q  <= err_ue;
      prot_event_q <= prot_drop;
    end
  end

  error_counter u_ce_counter (
    .clk    (core_clk),
    .rst_n  (core_run),
    .clear  (ce_clear_q),
    .events (ce_events_q),
    .count  (ce_count)
  );

  error_counter u_ue_counter (
    .clk    (core_clk),
    .rst_n  (core_run),
    .clear  (ue_clear_q),
    .events (ue_events_q),
    .count  (ue_count)
  );

  error_counter u_prot_counter (
    .clk    (core_clk),
    .rst_n  (core_run),
    .clear  (prot_clear_q),
    .events ({1'b0, prot_event_q}),
    .count  (prot_count)
  );

  error_log u_error_log (
    .clk           (core_clk),
    .rst_n         (core_run),
    .clear         (log_clear_q),
    .err_ce        (err_ce),
    .err_ue        (err_ue),
    .err_packed    (err_packed),
    .err_beat      (err_beat),
    .err_id        (err_id),
    .err_line_addr (err_line_addr),
    .err_syndrome0 (err_syndrome0),
    .err_syndrome1 (err_syndrome1),
    .log_status    (log_status),
    .log_addr      (log_addr)
  );

  // CE THRESHOLD
  ce_threshold u_ce_threshold (
    .clk              (core_clk),
    .run              (core_run),
    .write_pulse      (write_pulse),
    .lite_edge        (lite_edge_q),
    .write_index      (write_index),
    .write_data       (write_data[15:0]),
    .write_strb       (write_strb),
    .irq_status_write (irq_status_write_q),
    .err_ce           (err_ce),
    .ce_events        (ce_events_q),
    .ce_clear         (ce_clear_q),
    .ce_count         (ce_count),
    .irq_ce           (irq_status_q[0]),
    .threshold        (ce_threshold_value),
    .irq_ce_next      (irq_ce_next)
  );

  // READ-BACK
  always_comb begin
    case (read_index)
      INDEX_CTRL:         read_data = {31'b0, table_en_q};
      INDEX_STATUS:       read_data = {30'b0, idle_q, draining_status_q};
      INDEX_IRQ_STATUS:   read_data = {27'b0, irq_status_q};
      INDEX_IRQ_ENABLE:   read_data = {27'b0, irq_enable_q};
      INDEX_CE_COUNT:     read_data = ce_count;
      INDEX_UE_COUNT:     read_data = ue_count;
      INDEX_PROT_COUNT:   read_data = prot_count;
      INDEX_CE_THRESHOLD: read_data = {16'b0, ce_threshold_value};
      INDEX_LOG_STATUS:   read_data = {8'b0, log_status};
      INDEX_LOG_ADDR:     read_data = {6'b0, log_addr};
      INDEX_INFO:         read_data = {16'h0000, MAP_VERSION, 1'b0, 7'(WINDOW_DEPTH)};
      default:            read_data = '0;
    endcase
  end

  // The registers behind this multiplexer sample strobes that a core reset clears between edges, so
  // the lite side reads a registered copy.
  always_ff @(posedge core_clk) begin
    read_data_q <= read_data;
  end

  // Both read registers load in the core cycle after the AR handshake, and the lite side takes one of
  // them at its next edge. The select comes from the lite address register, which holds still.
  assign lite_read_data = (read_index[9:6] == TABLE_PAGE) ? tbl_read_data : read_data_q;

endmodule
