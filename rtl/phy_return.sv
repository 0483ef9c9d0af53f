// PHY read-return capture and buffer writes.
module phy_return (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         draining,

  input  logic         phy_valid,
  input  logic [6:0]   phy_tag,
  input  logic [127:0] phy_data,

  output logic         dret_valid,
  output logic [5:0]   dret_slot,
  output logic         cret_valid,
  output logic [5:0]   cret_slot,
  output logic [1:0]   ret_beat,
  input  logic         dret_accept,
  input  logic         cret_accept,

  output logic         st_write_enable,
  output logic [7:0]   st_write_addr,
  output logic [127:0] st_write_data,
  output logic         cb_write_enable,
  output logic [7:0]   cb_write_addr,
  output logic [127:0] cb_write_data
);

  logic         valid_q;
  logic [6:0]   tag_q;
  logic [127:0] data_q;
  logic [1:0]   beat_count;
  logic         beat_seen;
  logic         beat_taken;                     // captured beat that the window or directory takes
  logic         line_open;
  logic [6:0]   line_tag;
  logic         line_start;
  logic [1:0]   beat_index;

  // PIN CAPTURE
  // A beat at the pins during the drain is dropped as it is sampled. Dropping it one cycle later
  // would let a pre-reset beat of the last drain cycle reach the window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      tag_q   <= '0;
    end else begin
      valid_q <= phy_valid & ~draining;
      tag_q   <= phy_tag;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= phy_data;
  end

  // BEAT COUNT
  // Lines are never interleaved, so one count serves every tag. Only a beat that the window or the
  // directory takes advances it: a dropped beat (no request, no fetch outstanding, four beats
  // already, slot at or above WINDOW_DEPTH) leaves the count and the open line as they were. A
  // taken beat whose tag differs from the last taken beat's starts a new line, so that a line cut
  // short cannot shift the beats of later lines.
  assign beat_seen  = valid_q;
  assign beat_taken = (dret_valid & dret_accept) | (cret_valid & cret_accept);
  assign line_start = ~line_open | (tag_q != line_tag);
  assign beat_index = line_start ? 2'd0 : beat_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      line_open  <= 1'b0;
      line_tag   <= '0;
    end else if (draining) begin
      beat_count <= 2'd0;
      line_open  <= 1'b0;
    end else if (beat_taken) begin
      beat_count <= beat_index + 2'd1;
      line_open  <= 1'b1;
      line_tag   <= tag_q;
    end
  end

  // RETURN TO WINDOW AND DIRECTORY
  assign dret_valid = beat_seen & ~tag_q[6];
  assign dret_slot  = tag_q[5:0];
  assign cret_valid = beat_seen & tag_q[6];
  assign cret_slot  = tag_q[5:0];
  assign ret_beat   = beat_index;

  // BUFFER WRITES
  // Data goes from the capture register straight to the macro pins, a full cycle across the block.
  assign st_write_enable = dret_valid & dret_accept;
  assign st_write_addr   = {tag_q[5:0], beat_index};
  assign st_write_data   = data_q;

  assign cb_write_enable = cret_valid & cret_accept;
  assign cb_write_addr   = {tag_q[5:0], beat_index};
  assign cb_write_data   = data_q;

endmodule
