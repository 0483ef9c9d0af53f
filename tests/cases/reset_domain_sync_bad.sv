// Lite registers one flop away from signals that a core reset changes between edges, which the reset-domain check must reject.
module reset_domain_sync_bad (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic lite_rst_n,
  input  logic data,
  output logic lite_run,
  output logic lite_data
);

  logic core_data_q;
  logic core_run_q;
  logic core_copy_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_data_q <= 1'b0;
    end else begin
      core_data_q <= data;
    end
  end

  // ONE-FLOP RUN SIGNAL
  always_ff @(posedge core_clk) begin
    core_run_q <= core_rst_n;
  end

  // SYNCHRONOUS RESET, ASYNCHRONOUSLY RESET SOURCE
  always_ff @(posedge core_clk) begin
    if (!core_run_q) begin
      core_copy_q <= 1'b0;
    end else begin
      core_copy_q <= core_data_q;
    end
  end

  always_ff @(posedge core_clk or negedge lite_rst_n) begin
    if (!lite_rst_n) begin
      lite_run  <= 1'b0;
      lite_data <= 1'b0;
    end else begin
      lite_run  <= core_run_q;
      lite_data <= core_copy_q;
    end
  end

endmodule
