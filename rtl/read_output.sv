// Beat FIFO with issue credit, and the registered AXI4 R channel.
module read_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rt_issue,
  output logic         rd_credit,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [7:0]   beat_id,
  input  logic [1:0]   beat_resp,
  input  logic         beat_last,

  input  logic         axi_rready,
  output logic         axi_rvalid,
  output logic [127:0] axi_rdata,
  output logic [7:0]   axi_rid,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  localparam int FIFO_DEPTH  = 8;
  localparam int CAPACITY    = FIFO_DEPTH + 1;   // FIFO and R register
  localparam int ENTRY_WIDTH = 139;              // {last, resp, id, data}

  logic [ENTRY_WIDTH-1:0] incoming;
  logic [ENTRY_WIDTH-1:0] entry [FIFO_DEPTH];
  logic [ENTRY_WIDTH-1:0] fifo_head;
  logic [ENTRY_WIDTH-1:0] r_entry;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             fifo_count;
  logic [3:0]             committed;
  logic [3:0]             committed_next;
  logic                   fifo_empty;
  logic                   r_valid;
  logic                   r_free;
  logic                   r_load;
  logic                   pop;
  logic                   push;
  logic                   fifo_read;
  logic                   r_clk;

  assign incoming   = {beat_last, beat_resp, beat_id, beat_data};
  assign fifo_empty = (fifo_count == 4'd0);
  assign pop        = r_valid & axi_rready;
  assign r_free     = ~r_valid | axi_rready;
  assign r_load     = r_free & (beat_valid | ~fifo_empty);
  assign fifo_read  = r_free & ~fifo_empty;
  assign push       = beat_valid & ~(r_free & fifo_empty);

  // CREDIT
  // Beats count from issue, so those still in the decoder pipeline always have room.
  assign committed_next = committed + {3'd0, rt_issue} - {3'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= 4'd0;
      rd_credit <= 1'b0;
    end else begin
      committed <= committed_next;
      rd_credit <= (committed_next < 4'(CAPACITY));
    end
  end

  // FIFO
  // Every arriving beat is written at the write pointer, which is free whenever a beat can arrive.
  // The pointer advances only when the beat does not go straight to the R register.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (beat_valid & (write_pointer == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= incoming;
    end

    assign entry[i] = entry_q;
  end

  // HEAD SELECT
  // Each slice of the entry selects the head with its own copy of the read pointer, so that no single
  // register drives the select of all 139 bits across the eight entries. The block is kept because
  // synthesis would merge the copies.
  localparam int SELECT_SLICES = 8;
  localparam int SLICE_WIDTH   = (ENTRY_WIDTH + SELECT_SLICES - 1) / SELECT_SLICES;

  logic [2:0] read_select [SELECT_SLICES];

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < SELECT_SLICES; s++) begin
        read_select[s] <= 3'd0;
      end
    end else begin
      for (int s = 0; s < SELECT_SLICES; s++) begin
        read_select[s] <= read_pointer + {2'd0, fifo_read};
      end
    end
  end

  for (genvar s = 0; s < SELECT_SLICES; s++) begin : g_head
    localparam int LOW   = s * SLICE_WIDTH;
    localparam int WIDTH = (LOW + SLICE_WIDTH <= ENTRY_WIDTH) ? SLICE_WIDTH : ENTRY_WIDTH - LOW;
    assign fifo_head[LOW +: WIDTH] = entry[read_select[s]][LOW +: WIDTH];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      fifo_count    <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push};
      read_pointer  <= read_pointer + {2'd0, fifo_read};
      fifo_count    <= fifo_count + {3'd0, push} - {3'd0, fifo_read};
    end
  end

  // R REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
    end else if (r_free) begin
      r_valid <= beat_valid | ~fifo_empty;
    end
  end

  clock_gate u_r_gate (
    .clk         (clk),
    .enable      (r_load),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  // Reset keeps the R payload known at the ports while no beat is valid.
  always_ff @(posedge r_clk or negedge rst_n) begin
    if (!rst_n) begin
      r_entry <= '0;
    end else begin
      r_entry <= fifo_empty ? incoming : fifo_head;
    end
  end

  assign axi_rvalid = r_valid;
  assign axi_rlast  = r_entry[138];
  assign axi_rresp  = r_entry[137:136];
  assign axi_rid    = r_entry[135:128];
  assign axi_rdata  = r_entry[127:0];

endmodule
