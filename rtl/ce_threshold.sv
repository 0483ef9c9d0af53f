// Corrected-error interrupt threshold.
module ce_threshold (
  input  logic        clk,
  input  logic        run,                // core run signal: synchronous reset when low

  // Control port: holding registers of the lite slave and the core strobes.
  input  logic        write_pulse,        // one lite cycle per write
  input  logic        lite_edge,          // high in one core cycle of each lite cycle
  input  logic [9:0]  write_index,
  input  logic [15:0] write_data,
  input  logic [3:0]  write_strb,
  input  logic        irq_status_write,   // strobe of an IRQ_STATUS write, one core cycle

  // Corrected-error events and counter.
  input  logic [1:0]  err_ce,
  input  logic [1:0]  ce_events,          // err_ce of the previous cycle, not yet counted
  input  logic        ce_clear,           // counter clear strobe: the count becomes ce_events
  input  logic [31:0] ce_count,
  input  logic        irq_ce,             // IRQ_STATUS.CE

  output logic [15:0] threshold,          // CE_THRESHOLD
  output logic        irq_ce_next         // next state of IRQ_STATUS.CE
);

  localparam logic [9:0] INDEX_CE_COUNT     = 10'h004;
  localparam logic [9:0] INDEX_CE_THRESHOLD = 10'h007;

  logic        write_take;
  logic        threshold_write;
  logic        clear_now;
  logic [15:0] threshold_q;
  logic        base_high;
  logic [1:0]  queued;
  logic [16:0] shortfall;                 // THRESHOLD - CE_COUNT[15:0]
  logic        cleared;
  logic [4:1]  reach;
  logic        pass_one;
  logic        pass_two;
  logic        ce_set;

  // REGISTER
  // Load-enable flops; the write takes effect at the end of its core cycle.
  assign write_take      = write_pulse & lite_edge;
  assign threshold_write = write_take & (write_index == INDEX_CE_THRESHOLD);
  assign clear_now       = write_take & (write_index == INDEX_CE_COUNT) & (|write_strb);

  always_ff @(posedge clk) begin
    if (!run) begin
      threshold_q <= '0;
    end else if (threshold_write) begin
      if (write_strb[0]) threshold_q[7:0]  <= write_data[7:0];
      if (write_strb[1]) threshold_q[15:8] <= write_data[15:8];
    end
  end

  // LOOK-AHEAD
  // The counter takes an event two edges after err_ce, so the count that an
  // event makes is computed ahead from registers, and err_ce only selects one
  // of the four compares. A clear in its write cycle (clear_now) drops the
  // queued events too; one in its strobe cycle (ce_clear) keeps them.
  // The subtraction reads the count and the threshold alone, and a clear
  // only selects the compare against a base of 0, so that the lite side's
  // strobe does not pass through the carry chain.
  assign cleared   = ce_clear | clear_now;
  assign base_high = ~cleared & (|ce_count[31:16]);
  assign queued    = clear_now ? 2'd0 : ({1'b0, ce_events[0]} + {1'b0, ce_events[1]});
  assign shortfall = {1'b0, threshold_q} - {1'b0, ce_count[15:0]};

  // base + k reaches the threshold when the shortfall is at most k; a
  // negative shortfall reaches every k.
  always_comb begin
    for (int k = 1; k <= 4; k++) begin
      reach[k] = cleared ? ({1'b0, threshold_q} <= 17'(k)) : (shortfall[16] | (shortfall <= 17'(k)));
    end
  end

  // Reach with one new event and with two, for the queued count.
  always_comb begin
    case (queued)
      2'd0:    begin pass_one = reach[1]; pass_two = reach[2]; end
      2'd1:    begin pass_one = reach[2]; pass_two = reach[3]; end
      default: begin pass_one = reach[3]; pass_two = reach[4]; end
    endcase
  end

  assign ce_set = (|err_ce) & (base_high | (&err_ce ? pass_two : pass_one));

  // IRQ_STATUS.CE: a write-1-to-clear and a set in the same cycle leave it set.
  assign irq_ce_next = run & ((irq_ce & ~(irq_status_write & write_data[0])) | ce_set);

  assign threshold = threshold_q;

endmodule
