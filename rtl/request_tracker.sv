// Request intake, layout table, region lookup and check-line address.
module request_tracker
  import iecc_pkg::*;
#(
  parameter int WINDOW_DEPTH = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_run,           // run signal of the core domain, from run_sync
  input  logic        scan_en,
  input  logic        draining,
  input  logic        table_en,

  input  logic        req_valid,
  input  logic [7:0]  req_id,
  input  logic [31:0] req_addr,
  output logic        req_ready,
  input  logic [5:0]  req_slot,
  output logic        req_accept,

  output logic        alloc_valid,
  output logic [5:0]  alloc_slot,
  output logic [7:0]  alloc_id,
  output logic [25:0] alloc_line_addr,
  input  logic        entry_free,

  output logic        lookup_valid,
  output logic [5:0]  lookup_slot,
  output logic [1:0]  lookup_mode,        // 1 plain, 2 packed, 3 unprotected or unmapped
  output logic [25:0] lookup_check_addr,
  output logic [25:0] lookup_next_addr,   // lookup_check_addr after the next edge
  output logic [3:0]  lookup_field,

  output logic        tracker_idle,
  input  logic        inv_waiting,
  input  logic        inv_load,
  input  logic [25:0] inv_load_addr,

  input  logic        tbl_write,
  input  logic [5:0]  tbl_index,          // {region, register}
  input  logic [31:0] tbl_wdata,
  input  logic [3:0]  tbl_wstrb,
  input  logic [63:0] tbl_read_select,    // one-hot word {region, register}
  output logic [31:0] tbl_read_data,

  output logic        unmapped
);

  localparam int REGIONS       = 16;
  localparam int GROUPS        = 4;
  localparam int PRODUCT_WIDTH = 54;
  localparam int LOW_WIDTH     = 23;
  localparam int HIGH_WIDTH    = PRODUCT_WIDTH - LOW_WIDTH;
  localparam int COUNT_WIDTH   = $clog2(WINDOW_DEPTH + 1);

  // LAYOUT TABLE
  logic [25:0] region_base  [REGIONS];
  logic [25:0] region_limit [REGIONS];
  logic [25:0] region_check [REGIONS];
  logic [1:0]  region_mode  [REGIONS];
  logic        table_reset;
  logic [25:0] table_word;
  logic [25:0] table_word_q;

  // INTAKE AND WINDOW COUNT
  logic                    s0_valid;
  logic [GROUPS-1:0][25:0] s0_line;       // one copy for each group of four regions
  logic [7:0]              s0_id;
  logic [5:0]              s0_slot;
  logic [COUNT_WIDTH-1:0]  window_count;
  logic [COUNT_WIDTH-1:0]  window_remaining;
  logic                    window_space;

  // REGION STAGE
  logic [REGIONS-1:0]      region_match;
  logic [REGIONS-1:0]      tree_match [3];
  logic [53:0]             tree_value [3][REGIONS];
  logic                    any_match;
  logic                    r1_valid;
  logic [25:0]             r1_line;
  logic [5:0]              r1_slot;
  logic [GROUPS-1:0]       r1_group_match;   // a region of group g (regions 4g to 4g + 3) matches
  logic [GROUPS-1:0][25:0] r1_group_base;
  logic [GROUPS-1:0][25:0] r1_group_check;
  logic [GROUPS-1:0][1:0]  r1_group_mode;
  logic [25:0]             chosen_base;
  logic [25:0]             chosen_check;
  logic [1:0]              chosen_mode;

  // OFFSET STAGE
  logic        r2_valid;
  logic [25:0] r2_offset;
  logic [25:0] r2_check;
  logic [1:0]  r2_mode;
  logic [5:0]  r2_slot;

  // PRODUCT STAGE
  logic [PRODUCT_WIDTH-1:0] row [11];
  logic [PRODUCT_WIDTH-1:0] level1_sum [3];
  logic [PRODUCT_WIDTH-1:0] level1_carry [3];
  logic [PRODUCT_WIDTH-1:0] level2_sum [2];
  logic [PRODUCT_WIDTH-1:0] level2_carry [2];
  logic [PRODUCT_WIDTH-1:0] level3_sum [2];
  logic [PRODUCT_WIDTH-1:0] level3_carry [2];
  logic [PRODUCT_WIDTH-1:0] level4_sum;
  logic [PRODUCT_WIDTH-1:0] level4_carry;
  logic [PRODUCT_WIDTH-1:0] partial_sum;
  logic [PRODUCT_WIDTH-1:0] partial_carry;
  logic [HIGH_WIDTH-1:0]    product_high;
  logic [24:0]              half_offset;
  logic                     r2_packed;
  logic                     r3_valid;
  logic [25:0]              r3_check_addr;
  logic [4:0]               r3_fraction;
  logic [2:0]               r3_offset_low;
  logic [1:0]               r3_mode;
  logic [5:0]               r3_slot;

  // FIELD
  logic [2:0] remainder;
  logic [3:0] field;

  // TABLE REGISTERS
  // The table takes a synchronous reset because the control port reads it back from the other reset domain.
  assign table_reset = ~rst_n;

  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    logic       base_select;
    logic       limit_select;
    logic       check_select;
    logic       mode_select;
    logic       mode_clk;
    logic [1:0] mode_value;

    assign base_select  = tbl_write & (tbl_index == {4'(r), 2'd0});
    assign limit_select = tbl_write & (tbl_index == {4'(r), 2'd1});
    assign check_select = tbl_write & (tbl_index == {4'(r), 2'd2});
    assign mode_select  = tbl_write & (tbl_index == {4'(r), 2'd3});

    for (genvar b = 0; b < 4; b++) begin : g_lane
      localparam int LOW   = 8 * b;
      localparam int WIDTH = (b == 3) ? 2 : 8;

      logic             base_clk;
      logic             limit_clk;
      logic             check_clk;
      logic [WIDTH-1:0] base_lane;
      logic [WIDTH-1:0] limit_lane;
      logic [WIDTH-1:0] check_lane;

      clock_gate u_base_gate (
        .clk         (clk),
        .enable      (table_reset | (base_select & tbl_wstrb[b])),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
      );

      clock_gate u_limit_gate (
        .clk         (clk),
        .enable      (table_reset | (limit_select & tbl_wstrb[b])),
        .test_enable (scan_en),
        .gated_clk   (limit_clk)
      );

      clock_gate u_check_gate (
        .clk         (clk),
        .enable      (table_reset | (check_select & tbl_wstrb[b])),
        .test_enable (scan_en),
        .gated_clk   (check_clk)
      );

      always_ff @(posedge base_clk) begin
        base_lane <= table_reset ? '0 : tbl_wdata[LOW +: WIDTH];
      end

      assign region_base[r][LOW +: WIDTH] = base_lane;

      always_ff @(posedge limit_clk) begin
        limit_lane <= table_reset ? '0 : tbl_wdata[LOW +: WIDTH];
      end

      assign region_limit[r][LOW +: WIDTH] = limit_lane;

      always_ff @(posedge check_clk) begin
        check_lane <= table_reset ? '0 : tbl_wdata[LOW +: WIDTH];
      end

      assign region_check[r][LOW +: WIDTH] = check_lane;
    end

    clock_gate u_mode_gate (
      .clk         (clk),
      .enable      (table_reset | (mode_select & tbl_wstrb[0])),
      .test_enable (scan_en),
      .gated_clk   (mode_clk)
    );

    always_ff @(posedge mode_clk) begin
      mode_value <= table_reset ? MODE_OFF : tbl_wdata[1:0];
    end

    assign region_mode[r] = mode_value;
  end

  // TABLE READ-BACK
  always_comb begin
    table_word = '0;
    for (int r = 0; r < REGIONS; r++) begin
      table_word = table_word | ({26{tbl_read_select[4*r]}} & region_base[r]);
      table_word = table_word | ({26{tbl_read_select[4*r+1]}} & region_limit[r]);
      table_word = table_word | ({26{tbl_read_select[4*r+2]}} & region_check[r]);
      table_word = table_word | {24'd0, {2{tbl_read_select[4*r+3]}} & region_mode[r]};
    end
  end

  // The read word is registered beside the table and goes to the lite side without further logic, so
  // that no single cycle crosses the block. The lite side reads it, so it takes the core run signal as
  // a synchronous reset and never changes between edges.
  always_ff @(posedge clk) begin
    if (!core_run) begin
      table_word_q <= '0;
    end else begin
      table_word_q <= table_word;
    end
  end

  assign tbl_read_data = {6'd0, table_word_q};

  // INTAKE
  // req_ready leaves from a register, so it must already allow for a request accepted in this cycle.
  // The stages below never stall, so window entries are the only slots to count.
  assign req_accept       = req_valid & req_ready;
  assign window_remaining = window_count - COUNT_WIDTH'(entry_free);
  assign window_space     = req_accept ? (window_remaining < COUNT_WIDTH'(WINDOW_DEPTH - 1)) : (window_remaining < COUNT_WIDTH'(WINDOW_DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ready    <= 1'b0;
      window_count <= '0;
    end else begin
      req_ready    <= ~draining & table_en & ~inv_waiting & window_space;
      window_count <= window_remaining + COUNT_WIDTH'(req_accept);
    end
  end

  assign tracker_idle = ~req_ready & ~s0_valid & ~r1_valid & ~r2_valid & ~r3_valid & ~lookup_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= req_accept;
    end
  end

  always_ff @(posedge clk) begin
    s0_id   <= req_id;
    s0_slot <= req_slot;
  end

  // Each group of four regions compares against its own copy of the line, so that no single register
  // drives all 32 compares across the table. The block is kept because synthesis would merge the copies.
  (* keep *) always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      s0_line[g] <= req_addr[31:6];
    end
  end

  // The window has its own copy of the line address, so that the region compare below does not share its
  // load. It is loaded while req_ready is high, which also keeps synthesis from merging it with s0_line.
  always_ff @(posedge clk) begin
    if (req_ready) begin
      alloc_line_addr <= req_addr[31:6];
    end
  end

  assign alloc_valid = s0_valid;
  assign alloc_slot  = s0_slot;
  assign alloc_id    = s0_id;

  // REGION LOOKUP
  // Every table value a request uses is taken in this one cycle, so a table write never splits a request.
  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      region_match[r] = (region_mode[r] != MODE_OFF) & (s0_line[r / 4] >= region_base[r]) & (s0_line[r / 4] <= region_limit[r]);
    end
  end

  // Lowest matching region, as a tree of two-way selections
  // The tree stops at the lowest match in each group of four regions. The four winners are registered
  // and the selection among them is made in the next stage, which takes two wide selects off this
  // stage. Every table value is still read in this one cycle.
  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      tree_match[0][r] = region_match[r];
      tree_value[0][r] = {region_base[r], region_check[r], region_mode[r]};
    end
    for (int level = 1; level <= 2; level++) begin
      for (int r = 0; r < (REGIONS >> level); r++) begin
        tree_match[level][r] = tree_match[level-1][2*r] | tree_match[level-1][2*r+1];
        tree_value[level][r] = tree_match[level-1][2*r] ? tree_value[level-1][2*r] : tree_value[level-1][2*r+1];
      end
      for (int r = REGIONS >> level; r < REGIONS; r++) begin
        tree_match[level][r] = 1'b0;
        tree_value[level][r] = '0;
      end
    end
  end

  assign any_match = |tree_match[2][GROUPS-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
      unmapped <= 1'b0;
    end else begin
      r1_valid <= s0_valid;
      unmapped <= s0_valid & ~any_match;
    end
  end

  always_ff @(posedge clk) begin
    r1_line <= s0_line[0];
    r1_slot <= s0_slot;
    for (int g = 0; g < GROUPS; g++) begin
      r1_group_match[g] <= tree_match[2][g];
      r1_group_base[g]  <= tree_value[2][g][53:28];
      r1_group_check[g] <= tree_value[2][g][27:2];
      r1_group_mode[g]  <= tree_value[2][g][1:0];
    end
  end

  // LINE OFFSET
  // Lowest matching group; with no match the line is unprotected and the other values are unused.
  always_comb begin
    chosen_base  = r1_group_base[GROUPS-1];
    chosen_check = r1_group_check[GROUPS-1];
    chosen_mode  = r1_group_match[GROUPS-1] ? r1_group_mode[GROUPS-1] : MODE_UNPROT;
    for (int g = GROUPS - 2; g >= 0; g--) begin
      if (r1_group_match[g]) begin
        chosen_base  = r1_group_base[g];
        chosen_check = r1_group_check[g];
        chosen_mode  = r1_group_mode[g];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    r2_offset <= r1_line - chosen_base;
    r2_check  <= chosen_check;
    r2_mode   <= chosen_mode;
    r2_slot   <= r1_slot;
  end

  // RECIPROCAL PRODUCT
  // For a packed region CHECK + o/14 is bits 53:28 of (o/2) * ceil(2^28 / 7) + CHECK * 2^28, exact for every 26-bit offset.
  // For a plain region the single row o * 2^25 gives CHECK + o/8 in the same bits.
  assign r2_packed   = (r2_mode == MODE_PACKED);
  assign half_offset = r2_offset[25:1];

  always_comb begin
    row[0]  = PRODUCT_WIDTH'(r2_check) << 28;
    row[1]  = r2_packed ? (PRODUCT_WIDTH'(half_offset) << 25) : (PRODUCT_WIDTH'(r2_offset) << 25);
    row[2]  = r2_packed ? (PRODUCT_WIDTH'(half_offset) << 0) : '0;
    row[3]  = r2_packed ? (PRODUCT_WIDTH'(half_offset) << 1) : '0;
    row[4]  = r2_packed ? (PRODUCT_WIDTH'(half_offset) << 4) : '0;
    row[5]  = r2_packed ? (PRODUCT_WIDTH'(half_offset) << 7) : '0;
    row[6]  = r2_packed ? (PRODUCT_WIDTH'(half_offset) << 10) : '0;
    row[7]  = r2_packed ? (PRODUCT_WIDTH'(half_offset) << 13) : '0;
    row[8]  = r2_packed ? (PRODUCT_WIDTH'(half_offset) << 16) : '0;
    row[9]  = r2_packed ? (PRODUCT_WIDTH'(half_offset) << 19) : '0;
    row[10] = r2_packed ? (PRODUCT_WIDTH'(half_offset) << 22) : '0;
  end

  // Carry-save reduction to two rows
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      level1_sum[g]   = row[3*g] ^ row[3*g+1] ^ row[3*g+2];
      level1_carry[g] = ((row[3*g] & row[3*g+1]) | (row[3*g] & row[3*g+2]) | (row[3*g+1] & row[3*g+2])) << 1;
    end

    level2_sum[0]   = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    level2_carry[0] = ((level1_sum[0] & level1_carry[0]) | (level1_sum[0] & level1_sum[1]) | (level1_carry[0] & level1_sum[1])) << 1;
    level2_sum[1]   = level1_carry[1] ^ level1_sum[2] ^ level1_carry[2];
    level2_carry[1] = ((level1_carry[1] & level1_sum[2]) | (level1_carry[1] & level1_carry[2]) | (level1_sum[2] & level1_carry[2])) << 1;

    level3_sum[0]   = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    level3_carry[0] = ((level2_sum[0] & level2_carry[0]) | (level2_sum[0] & level2_sum[1]) | (level2_carry[0] & level2_sum[1])) << 1;
    level3_sum[1]   = level2_carry[1] ^ row[9] ^ row[10];
    level3_carry[1] = ((level2_carry[1] & row[9]) | (level2_carry[1] & row[10]) | (row[9] & row[10])) << 1;

    level4_sum   = level3_sum[0] ^ level3_carry[0] ^ level3_sum[1];
    level4_carry = ((level3_sum[0] & level3_carry[0]) | (level3_sum[0] & level3_sum[1]) | (level3_carry[0] & level3_sum[1])) << 1;

    partial_sum   = level4_sum ^ level4_carry ^ level3_carry[1];
    partial_carry = ((level4_sum & level4_carry) | (level4_sum & level3_carry[1]) | (level4_carry & level3_carry[1])) << 1;
  end

  // The product is resolved here, so that the check-line address leaves this stage from a register for the
  // directory's compare, which is made one cycle ahead of its lookup.
  assign product_high = HIGH_WIDTH'((partial_sum + partial_carry) >> LOW_WIDTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clk) begin
    r3_check_addr <= product_high[HIGH_WIDTH-1:5];
    r3_fraction   <= product_high[4:0];
    r3_offset_low <= r2_offset[2:0];
    r3_mode       <= r2_mode;
    r3_slot       <= r2_slot;
  end

  // FIELD
  // The top five fraction bits fix the remainder, because the product overshoots by less than 5/56.
  assign remainder = 3'(((8'(r3_fraction) + 8'd1) * 8'd7) >> 5);
  assign field     = (r3_mode == MODE_PACKED) ? {remainder, r3_offset_low[0]} : {1'b0, r3_offset_low};

  // LOOKUP REGISTER
  // An accepted invalidation borrows this register for one cycle, while the stages above are empty.
  assign lookup_next_addr = inv_load ? inv_load_addr : r3_check_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_slot       <= r3_slot;
    lookup_mode       <= r3_mode;
    lookup_check_addr <= lookup_next_addr;
    lookup_field      <= field;
  end

endmodule
