// Request-order window of outstanding reads and the retire issue of its head.
module ordered_window
  import iecc_pkg::*;
#(
  parameter int WINDOW_DEPTH = 40
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        draining,

  input  logic        req_accept,
  output logic [5:0]  req_slot,

  input  logic        alloc_valid,
  input  logic [5:0]  alloc_slot,
  input  logic [7:0]  alloc_id,
  input  logic [25:0] alloc_line_addr,
  output logic        entry_free,

  input  logic        info_valid,
  input  logic [5:0]  info_slot,
  input  logic [1:0]  info_mode,
  input  logic [5:0]  info_check_slot,
  input  logic [3:0]  info_field,

  input  logic        dret_valid,
  input  logic [5:0]  dret_slot,
  output logic        dret_accept,

  input  logic        cret_valid,
  input  logic [5:0]  cret_slot,
  input  logic        cret_accept,
  input  logic [63:0] check_present,
  input  logic [63:0] check_filling,

  input  logic        fetch_idle,
  output logic        idle,
  output logic        prot_drop,

  input  logic        rd_credit,
  output logic        rt_issue,
  output logic [5:0]  rt_slot,
  output logic [1:0]  rt_beat,
  output logic        rt_last,
  output logic        rt_first,
  output logic [7:0]  rt_id,
  output logic [1:0]  rt_mode,
  output logic [25:0] rt_line_addr,
  output logic [5:0]  rt_check_slot,
  output logic [3:0]  rt_field,

  output logic        release_valid,
  output logic [5:0]  release_slot
);

  localparam int LAST_SLOT = WINDOW_DEPTH - 1;

  // ENTRIES
  // Flag vectors are 64 wide so that a slot at or above WINDOW_DEPTH reads as empty.
  logic [7:0]  entry_id [WINDOW_DEPTH];
  logic [25:0] entry_line [WINDOW_DEPTH];
  logic [1:0]  entry_mode [WINDOW_DEPTH];
  logic [5:0]  entry_check [WINDOW_DEPTH];
  logic [3:0]  entry_field [WINDOW_DEPTH];
  logic [1:0]  entry_beats [WINDOW_DEPTH];
  logic [63:0] entry_held;                       // holds a request
  logic [63:0] entry_known;                      // mode and check slot written
  logic [63:0] entry_done;                       // four data beats in

  // DATA BEATS
  logic        dret_fire;
  logic        dret_last;
  logic [1:0]  dret_beats;

  // HEAD CANDIDATE
  logic        rt_valid;
  logic [5:0]  next_slot;
  logic [5:0]  look;                             // rt_valid ? next_slot : rt_slot
  logic [WINDOW_DEPTH-1:0] look_select;          // look as one bit per entry
  logic        look_held;
  logic        look_known;
  logic        look_done;
  logic [1:0]  look_mode;
  logic [5:0]  look_check;                       // check slot of the candidate, registered
  logic [5:0]  look_following;                   // entry after the candidate
  logic [5:0]  following_check;
  logic [1:0]  look_beats;
  logic [7:0]  look_id;
  logic [25:0] look_line;
  logic [3:0]  look_field;
  logic        look_data_in;
  logic        look_present;
  logic        look_ready;
  logic        advance;
  logic        load_head;
  logic        head_clk;

  // TAIL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_slot <= 6'd0;
    end else if (req_accept) begin
      req_slot <= (req_slot == 6'(LAST_SLOT)) ? 6'd0 : req_slot + 6'd1;
    end
  end

  // RETURNED DATA BEATS
  assign dret_beats  = entry_beats[dret_slot];
  assign dret_accept = entry_held[dret_slot] & ~entry_done[dret_slot];
  assign dret_fire   = dret_valid & dret_accept;
  assign dret_last   = (dret_beats == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prot_drop <= 1'b0;
    end else begin
      prot_drop <= ~draining & ((dret_valid & ~dret_accept) | (cret_valid & ~cret_accept));
    end
  end

  // ENTRY STORAGE
  for (genvar i = 0; i < WINDOW_DEPTH; i++) begin : g_entry
    logic        alloc_here;
    logic        info_here;
    logic        beat_here;
    logic        free_here;
    logic        alloc_clk;
    logic        info_clk;
    logic [7:0]  id_value;
    logic [25:0] line_value;
    logic [1:0]  mode_value;
    logic [5:0]  check_value;
    logic [3:0]  field_value;

    assign alloc_here = alloc_valid & (alloc_slot == 6'(i));
    assign info_here  = info_valid & (info_slot == 6'(i));
    assign beat_here  = dret_fire & (dret_slot == 6'(i));
    assign free_here  = advance & (rt_slot == 6'(i));

    clock_gate u_alloc_gate (
      .clk         (clk),
      .enable      (alloc_here),
      .test_enable (scan_en),
      .gated_clk   (alloc_clk)
    );

    always_ff @(posedge alloc_clk) begin
      id_value   <= alloc_id;
      line_value <= alloc_line_addr;
    end

    clock_gate u_info_gate (
      .clk         (clk),
      .enable      (info_here),
      .test_enable (scan_en),
      .gated_clk   (info_clk)
    );

    always_ff @(posedge info_clk) begin
      mode_value  <= info_mode;
      check_value <= info_check_slot;
      field_value <= info_field;
    end

    assign entry_id[i]    = id_value;
    assign entry_line[i]  = line_value;
    assign entry_mode[i]  = mode_value;
    assign entry_check[i] = check_value;
    assign entry_field[i] = field_value;

    // Each flag is a register of its own, driven into the 64-bit vectors by
    // assignments, so that no vector has both kinds of driver.
    logic held_q;
    logic known_q;
    logic done_q;

    assign entry_held[i]  = held_q;
    assign entry_known[i] = known_q;
    assign entry_done[i]  = done_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held_q  <= 1'b0;
        known_q <= 1'b0;
        done_q  <= 1'b0;
        entry_beats[i] <= 2'd0;
      end else if (alloc_here) begin
        held_q  <= 1'b1;
        known_q <= 1'b0;
        done_q  <= 1'b0;
        entry_beats[i] <= 2'd0;
      end else begin
        if (free_here) begin
          held_q <= 1'b0;
        end
        if (info_here) begin
          known_q <= 1'b1;
        end
        if (beat_here) begin
          entry_beats[i] <= entry_beats[i] + 2'd1;
        end
        if (beat_here & dret_last) begin
          done_q <= 1'b1;
        end
      end
    end
  end

  for (genvar i = WINDOW_DEPTH; i < 64; i++) begin : g_absent
    assign entry_held[i]  = 1'b0;
    assign entry_known[i] = 1'b0;
    assign entry_done[i]  = 1'b0;
  end

  // HEAD CANDIDATE
  // While the head line issues, the entry behind it is examined, so that the next line can follow its beat 3 directly.
  // Beats and check lines that complete in this cycle are taken from the return ports, with their counts read
  // at the candidate so that the return slot multiplexers stay off this path.
  // The candidate moves on exactly when a line is loaded into the head. It is kept in registers on the head
  // clock, with a one-hot copy so that the select of each entry stays local.
  assign next_slot = (rt_slot == 6'(LAST_SLOT)) ? 6'd0 : rt_slot + 6'd1;

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      look        <= 6'd0;
      look_select <= WINDOW_DEPTH'(1);
    end else begin
      look        <= (look == 6'(LAST_SLOT)) ? 6'd0 : look + 6'd1;
      look_select <= {look_select[WINDOW_DEPTH-2:0], look_select[WINDOW_DEPTH-1]};
    end
  end

  always_comb begin
    look_held  = 1'b0;
    look_known = 1'b0;
    look_done  = 1'b0;
    look_mode  = '0;
    following_check = '0;
    look_beats = '0;
    look_id    = '0;
    look_line  = '0;
    look_field = '0;
    for (int i = 0; i < WINDOW_DEPTH; i++) begin
      look_held  = look_held | (look_select[i] & entry_held[i]);
      look_known = look_known | (look_select[i] & entry_known[i]);
      look_done  = look_done | (look_select[i] & entry_done[i]);
      look_mode  = look_mode | ({2{look_select[i]}} & entry_mode[i]);
      following_check = following_check | ({6{look_select[(i + WINDOW_DEPTH - 1) % WINDOW_DEPTH]}} & entry_check[i]);
      look_beats = look_beats | ({2{look_select[i]}} & entry_beats[i]);
      look_id    = look_id | ({8{look_select[i]}} & entry_id[i]);
      look_line  = look_line | ({26{look_select[i]}} & entry_line[i]);
      look_field = look_field | ({4{look_select[i]}} & entry_field[i]);
    end
  end

  // The candidate's check slot is kept in a register of its own, so that the present lookup starts from a flop
  // and not from the entry multiplexer. It follows the candidate when a line is loaded into the head, and the
  // directory's result when it arrives for the candidate.
  assign look_following = (look == 6'(LAST_SLOT)) ? 6'd0 : look + 6'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_check <= 6'd0;
    end else if (load_head) begin
      look_check <= (info_valid & (info_slot == look_following)) ? info_check_slot : following_check;
    end else if (info_valid & (info_slot == look)) begin
      look_check <= info_check_slot;
    end
  end

  assign look_data_in = look_done | (dret_valid & (dret_slot == look) & look_held & (look_beats == 2'd3));
  assign look_present = check_present[look_check] | (cret_valid & (cret_slot == look_check) & check_filling[look_check]);
  assign look_ready   = look_held & look_known & look_data_in & ((look_mode == MODE_UNPROT) | look_present);

  // RETIRE ISSUE
  // Every retire output except rt_issue comes from a register, and rt_issue is the AND of two registers.
  assign rt_issue  = rt_valid & rd_credit;
  assign advance   = rt_issue & rt_last;
  assign load_head = (~rt_valid | advance) & look_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_valid <= 1'b0;
      rt_slot  <= 6'd0;
      rt_beat  <= 2'd0;
      rt_first <= 1'b1;
      rt_last  <= 1'b0;
    end else begin
      if (~rt_valid | advance) begin
        rt_valid <= look_ready;
        rt_beat  <= 2'd0;
        rt_first <= 1'b1;
        rt_last  <= 1'b0;
      end else if (rt_issue) begin
        rt_beat  <= rt_beat + 2'd1;
        rt_first <= 1'b0;
        rt_last  <= (rt_beat == 2'd2);
      end
      if (advance) begin
        rt_slot <= next_slot;
      end
    end
  end

  // The head clock also runs during reset, so that the candidate registers are cleared in simulation even
  // when the reset is low from time zero and the gate would stay shut.
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      rt_id         <= '0;
      rt_mode       <= MODE_UNPROT;
      rt_line_addr  <= '0;
      rt_check_slot <= '0;
      rt_field      <= '0;
    end else begin
      rt_id         <= look_id;
      rt_mode       <= look_mode;
      rt_line_addr  <= look_line;
      rt_check_slot <= look_check;
      rt_field      <= look_field;
    end
  end

  // RELEASE
  // The check slot reference and the window entry are given back one cycle after beat 3 is read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_slot  <= '0;
      entry_free    <= 1'b0;
    end else begin
      release_valid <= advance & (rt_mode != MODE_UNPROT);
      release_slot  <= rt_check_slot;
      entry_free    <= advance;
    end
  end

  assign idle = ~|entry_held & ~alloc_valid & fetch_idle;

endmodule
