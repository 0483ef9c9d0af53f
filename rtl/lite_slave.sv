// AXI4-Lite slave of the control port, clocked by lite_clk.
module lite_slave (
  input  logic        clk,                // lite_clk
  input  logic        run,                // lite domain out of reset, from run_sync
  input  logic        core_run,           // core domain out of reset, from run_sync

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

  output logic        write_pulse,        // one lite cycle per write
  output logic [9:0]  write_index,        // word address
  output logic [31:0] write_data,
  output logic [3:0]  write_strb,
  output logic [9:0]  read_index,         // word address
  output logic [63:0] read_select,        // word of the layout table, one-hot
  input  logic [31:0] read_data,          // registered on core_clk
  input  logic        irq_pending         // registered on core_clk
);

  logic        aw_fire;
  logic        w_fire;
  logic        ar_fire;
  logic        aw_have;
  logic        w_have;
  logic        write_complete;
  logic        write_lost;
  logic        write_open;
  logic        write_busy;
  logic        b_set;
  logic        read_error;

  logic        port_open_q;
  logic        aw_full_q;
  logic        w_full_q;
  logic        write_cancel_q;
  logic        write_pulse_q;
  logic        write_wait_q;
  logic        b_valid_q;
  logic        b_error_q;
  logic [9:0]  aw_index_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        read_pending_q;
  logic        read_cancel_q;
  logic        read_wait_q;
  logic        r_valid_q;
  logic        r_error_q;
  logic [31:0] r_data_q;
  logic [9:0]  ar_index_q;
  logic [63:0] read_select_q;
  logic        irq_q;
  logic [3:0]  unused_byte_offsets;

  // Accesses are whole words, so the byte offsets are dropped.
  assign unused_byte_offsets = {csr_awaddr[1:0], csr_araddr[1:0]};

  // HANDSHAKES
  // One write and one read at a time, and nothing while either domain is in reset.
  assign write_busy = write_pulse_q | write_wait_q | b_valid_q;

  assign csr_awready = run & port_open_q & ~aw_full_q & ~write_busy;
  assign csr_wready  = run & port_open_q & ~w_full_q & ~write_busy;
  assign csr_arready = run & port_open_q & ~read_pending_q & ~read_wait_q & ~r_valid_q;

  assign aw_fire = csr_awvalid & csr_awready;
  assign w_fire  = csr_wvalid & csr_wready;
  assign ar_fire = csr_arvalid & csr_arready;

  assign aw_have        = aw_full_q | aw_fire;
  assign w_have         = w_full_q | w_fire;
  assign write_complete = aw_have & w_have;
  assign write_open     = aw_have | w_have | write_pulse_q | write_wait_q;

  // A write that overlapped a core reset is answered with SLVERR. One that had not reached the
  // registers is answered at once, the others one lite cycle after their strobe, once a core reset
  // that could have cleared the strobe has reached this side.
  assign write_lost = write_cancel_q | ~core_run;
  assign b_set      = write_wait_q | (write_complete & write_lost);
  // A read takes its word in the core cycle after the AR handshake and is answered one lite cycle
  // later, once a core reset that fell up to the next lite edge has reached this side. A read that
  // met a core reset in that window gets SLVERR and 0, like a write.
  assign read_error = read_cancel_q | ~core_run;

  // PORT STATE
  // Every register here takes the lite reset synchronously from run, so a lite reset never changes
  // what the core samples between edges.
  always_ff @(posedge clk) begin
    if (!run) begin
      port_open_q    <= 1'b0;
      aw_full_q      <= 1'b0;
      w_full_q       <= 1'b0;
      write_cancel_q <= 1'b0;
      write_pulse_q  <= 1'b0;
      write_wait_q   <= 1'b0;
      b_valid_q      <= 1'b0;
      b_error_q      <= 1'b0;
      read_pending_q <= 1'b0;
      read_cancel_q  <= 1'b0;
      read_wait_q    <= 1'b0;
      r_valid_q      <= 1'b0;
      r_error_q      <= 1'b0;
      r_data_q       <= '0;
      irq_q          <= 1'b0;
    end else begin
      port_open_q <= core_run;

      if (write_complete) begin
        aw_full_q <= 1'b0;
        w_full_q  <= 1'b0;
      end else begin
        aw_full_q <= aw_have;
        w_full_q  <= w_have;
      end

      if (b_set) begin
        write_cancel_q <= 1'b0;
      end else if (write_open & ~core_run) begin
        write_cancel_q <= 1'b1;
      end

      write_pulse_q <= write_complete & ~write_lost;
      write_wait_q  <= write_pulse_q;

      if (b_set) begin
        b_valid_q <= 1'b1;
        b_error_q <= write_lost;
      end else if (csr_bready) begin
        b_valid_q <= 1'b0;
      end

      read_pending_q <= ar_fire;
      read_cancel_q  <= ar_fire & ~core_run;
      read_wait_q    <= read_pending_q;
      if (read_pending_q) begin
        r_error_q <= read_error;
        r_data_q  <= read_error ? 32'd0 : read_data;
      end else if (read_wait_q & ~core_run) begin
        r_error_q <= 1'b1;
        r_data_q  <= 32'd0;
      end
      if (read_wait_q) begin
        r_valid_q <= 1'b1;
      end else if (csr_rready) begin
        r_valid_q <= 1'b0;
      end

      irq_q <= irq_pending;
    end
  end

  // ADDRESS AND DATA HOLDING
  always_ff @(posedge clk) begin
    if (aw_fire) begin
      aw_index_q <= csr_awaddr[11:2];
    end
    if (w_fire) begin
      w_data_q <= csr_wdata;
      w_strb_q <= csr_wstrb;
    end
    if (ar_fire) begin
      ar_index_q <= csr_araddr[11:2];
    end
  end

  // The layout table is read through a one-hot word select, which is placed beside the words that it
  // selects. The core cycle after the AR handshake then carries no address decode or fanout across
  // the block, and the decode moves into the AR input path, which has a whole lite cycle.
  always_ff @(posedge clk) begin
    if (ar_fire) begin
      read_select_q <= 64'd1 << csr_araddr[7:2];
    end
  end

  // OUTPUTS
  // Responses and the interrupt drop one lite cycle before the registers clear, together with
  // the ready outputs.
  assign csr_bvalid = run & b_valid_q;
  assign csr_bresp  = {b_error_q, 1'b0};
  assign csr_rvalid = run & r_valid_q;
  assign csr_rdata  = r_data_q;
  assign csr_rresp  = {r_error_q, 1'b0};
  assign csr_irq    = run & irq_q;

  assign write_pulse = write_pulse_q;
  assign write_index = aw_index_q;
  assign write_data  = w_data_q;
  assign write_strb  = w_strb_q;
  assign read_index  = ar_index_q;
  assign read_select = read_select_q;

endmodule
