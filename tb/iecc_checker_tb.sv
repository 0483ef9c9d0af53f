`timescale 1ns/1ps

module iecc_checker_tb;
  import iecc_model_pkg::*;

  localparam int ERROR_LIMIT = 12;
  localparam int STALL_LIMIT = 5000;
  localparam int LATENCY_LIMIT = 6;
  localparam int RETIRE_STAGES = 5;             // head complete to first R beat
  localparam int CHECK_SLOTS = 64;
  localparam int SLOT_MARGIN = 16;
  localparam line_addr_t SPARE_CHECK_LINE = 26'h3F0_0000;

  // PORTS
  logic core_clk = 1'b0;
  logic lite_clk_en = 1'b0;
  logic core_rst_n = 1'b0;
  logic lite_rst_n = 1'b0;
  logic req_valid = 1'b0;
  logic [7:0] req_id = '0;
  logic [31:0] req_addr = '0;
  wire req_ready;
  wire [5:0] req_slot;
  wire axi_rvalid;
  wire [127:0] axi_rdata;
  wire [7:0] axi_rid;
  wire [1:0] axi_rresp;
  wire axi_rlast;
  logic axi_rready = 1'b0;
  logic phy_valid = 1'b0;
  logic [6:0] phy_tag = '0;
  logic [127:0] phy_data = '0;
  wire chk_req_valid;
  wire [25:0] chk_req_addr;
  wire [6:0] chk_req_tag;
  logic chk_req_ready = 1'b0;
  logic chk_inv_valid = 1'b0;
  logic [25:0] chk_inv_addr = '0;
  wire chk_inv_ready;
  logic csr_awvalid = 1'b0;
  logic [11:0] csr_awaddr = '0;
  wire csr_awready;
  logic csr_wvalid = 1'b0;
  logic [31:0] csr_wdata = '0;
  logic [3:0] csr_wstrb = '0;
  wire csr_wready;
  wire csr_bvalid;
  wire [1:0] csr_bresp;
  logic csr_bready = 1'b0;
  logic csr_arvalid = 1'b0;
  logic [11:0] csr_araddr = '0;
  wire csr_arready;
  wire csr_rvalid;
  wire [31:0] csr_rdata;
  wire [1:0] csr_rresp;
  logic csr_rready = 1'b0;
  wire csr_irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  // DESIGN
  iecc_checker dut (
    .core_clk      (core_clk),
    .lite_clk_en   (lite_clk_en),
    .core_rst_n    (core_rst_n),
    .lite_rst_n    (lite_rst_n),
    .req_valid     (req_valid),
    .req_id        (req_id),
    .req_addr      (req_addr),
    .req_ready     (req_ready),
    .req_slot      (req_slot),
    .axi_rvalid    (axi_rvalid),
    .axi_rdata     (axi_rdata),
    .axi_rid       (axi_rid),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rready    (axi_rready),
    .phy_valid     (phy_valid),
    .phy_tag       (phy_tag),
    .phy_data      (phy_data),
    .chk_req_valid (chk_req_valid),
    .chk_req_addr  (chk_req_addr),
    .chk_req_tag   (chk_req_tag),
    .chk_req_ready (chk_req_ready),
    .chk_inv_valid (chk_inv_valid),
    .chk_inv_addr  (chk_inv_addr),
    .chk_inv_ready (chk_inv_ready),
    .csr_awvalid   (csr_awvalid),
    .csr_awaddr    (csr_awaddr),
    .csr_awready   (csr_awready),
    .csr_wvalid    (csr_wvalid),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_wready    (csr_wready),
    .csr_bvalid    (csr_bvalid),
    .csr_bresp     (csr_bresp),
    .csr_bready    (csr_bready),
    .csr_arvalid   (csr_arvalid),
    .csr_araddr    (csr_araddr),
    .csr_arready   (csr_arready),
    .csr_rvalid    (csr_rvalid),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp),
    .csr_rready    (csr_rready),
    .csr_irq       (csr_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  real period_ns;
  string test_name;
  int seed;
  int max_cycles;
  bit stop_requested;
  string stop_reason;

  iecc_random rng;
  iecc_model model;

  // CYCLE STATE
  int cycle;
  int error_count;
  int window_depth;
  bit lite_edge;
  bit lite_en_last;

  // RESETS
  bit core_reset_target;
  bit lite_reset_target;
  int core_assert_cycle;
  int core_rise_cycle;
  int lite_assert_cycle;
  int lite_rise_cycle;
  int stale_from_cycle;
  int accept_deadline;
  int core_low_first [$];             // cycles in which core_rst_n was low, as intervals
  int core_low_last [$];
  int lite_low_edges;

  // LITE CLOCK ENABLE
  bit lite_hold_low;
  int lite_edges_after_rise;
  bit lite_double;

  // FRONT END
  iecc_request front_queue [$];
  iecc_request presented;
  bit front_pause;
  int front_gap_percent;
  int next_slot;
  int request_number;
  iecc_request slot_owner [64];
  bit table_en_seen;
  int table_en_grace;
  bit table_pending;
  iecc_layout table_before;
  iecc_layout table_after;

  // WRITE PATH
  iecc_write write_queue [$];
  iecc_write write_current;
  iecc_write write_applying [$];      // handshaken, not yet taken by the scheduler
  int update_delay;
  bit front_write_hold;
  int write_count;

  // SCHEDULER AND PHY
  iecc_return phy_pending [$];
  iecc_return stray_queue [$];
  iecc_return phy_current;
  int phy_beat;
  bit phy_in_order;
  int phy_beat_gap_percent;
  int phy_line_gap_percent;
  int data_delay_min;
  int data_delay_max;
  int check_delay_min;
  int check_delay_max;
  bit hold_check [int unsigned];
  bit stray_check_now;
  int stray_count;
  int beats_sent;                     // every beat driven, dropped ones too
  int drop_cycle;                     // last beat sent to be dropped
  int fetch_ready_percent;
  bit fetch_hold;
  iecc_fetch fetch_outstanding [64];
  iecc_fetch slot_copy [64];        // last fetch into each check slot since the core reset
  int slot_stale_cycle [64];
  int slot_release_cycle [64];
  int epoch_requests [longint];
  int fetch_count [longint];
  bit fetch_open [longint];
  int last_fetch_cycle [longint];
  int fourth_cycles [longint][$];
  int fetch_total;
  line_addr_t line_using [int];       // a data line on each check line of the slot sweeps
  longint first_fetch_order [$];
  bit fetch_waiting;
  logic [25:0] fetch_waiting_addr;
  logic [6:0] fetch_waiting_tag;

  // R CHANNEL
  iecc_request window [$];
  int r_beat;
  int rready_percent;
  bit rready_hold_low;
  bit rready_toggle;
  int last_rready_low;
  int last_first_cycle;
  bit r_waiting;
  logic [127:0] r_waiting_data;
  logic [7:0] r_waiting_id;
  logic [1:0] r_waiting_resp;
  logic r_waiting_last;
  int last_progress_cycle;
  int max_latency;
  int latency_lines;
  int retired_count;
  int max_window;
  int beat_count;
  int event_count;
  int first_cycle_of [int];

  // CONTROL PORT MASTER
  // Writes and reads run on their own engines, so both can be in flight at once.
  bit writer_start;
  int writer_start_at;
  logic [11:0] writer_next_address;
  logic [31:0] writer_next_data;
  logic [3:0] writer_next_strobe;
  bit writer_busy;
  logic [11:0] writer_address;
  logic [31:0] writer_data;
  logic [3:0] writer_strobe;
  bit writer_late;
  bit writer_w_hold;
  int writer_first_cycle;
  int writer_complete_cycle;
  int writer_errors;
  bit writer_aw_done;
  bit writer_w_done;
  int writer_generation;
  int writer_op_start;
  bit writer_b_waiting;
  logic [1:0] writer_b_waiting_resp;
  bit reader_start;
  int reader_start_at;
  logic [11:0] reader_next_address;
  bit reader_busy;
  logic [11:0] reader_address;
  bit reader_ar_done;
  bit reader_lost;
  int reader_ar_cycle;
  int reader_errors;
  logic [31:0] reader_result;
  int reader_r_cycle;
  int reader_op_start;
  bit reader_r_waiting;
  logic [31:0] reader_r_waiting_data;
  logic [1:0] reader_r_waiting_resp;
  int lite_ready_percent;

  // CE THRESHOLD TIMING
  // While the CE rule is followed cycle by cycle, control writes reach the model in their own
  // cycles, and CE events in the cycle before their R beat.
  typedef struct {
    int at;
    logic [11:0] word;
    logic [31:0] data;
    logic [3:0] strobe;
  } timed_write_t;
  timed_write_t timed_writes [$];
  int ce_event_cycle;
  int ce_event_count;
  int ce_events_before;
  int last_rvalid_low;
  int clear_with_event;
  int threshold_up_with_event;
  int threshold_down_with_event;
  int w1c_with_event;
  int w1c_after_event;

  // REPORTING
  function automatic void fail(string message);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (error_count >= ERROR_LIMIT && !stop_requested) begin
      stop_requested = 1;
      stop_reason = "error limit reached";
    end
  endfunction

  function automatic void stop_run(string reason);
    $display("ERROR cycle %0d: %s", cycle, reason);
    error_count++;
    stop_requested = 1;
    stop_reason = reason;
  endfunction

  function automatic string describe(iecc_request request);
    string text;
    string mode_text;
    iecc_expect outcome;
    outcome = request.outcomes[0];
    case (outcome.mode)
      MODE_PLAIN: mode_text = "plain";
      MODE_PACKED: mode_text = "packed";
      MODE_RAW: mode_text = "unprotected";
      default: mode_text = "unmapped";
    endcase
    $sformat(text, "request %0d (id %02h, line %07h, slot %0d, accepted %0d, %s region %0d",
             request.number, request.id, request.line, request.slot, request.accept_cycle, mode_text, outcome.region);
    if (outcome.protected_line()) $sformat(text, "%s, check line %07h field %0d", text, outcome.check_line, outcome.field);
    return {text, ")"};
  endfunction

  function automatic void report_summary();
    $display("INFO test %s seed %0d: %0d cycles, %0d reads retired, %0d R beats, %0d error events, %0d fetches, %0d invalidations, %0d dropped beats sent",
             test_name, seed, cycle, retired_count, beat_count, event_count, fetch_total, write_count, stray_count);
    $display("INFO retire latency: largest %0d over %0d lines measured with axi_rready high", max_latency, latency_lines);
    $display("INFO most reads outstanding at once: %0d", max_window);
  endfunction

  // LAYOUTS
  function automatic iecc_layout standard_layout();
    iecc_layout layout;
    layout = new();
    layout.set_region(0, 26'h000_1000, 26'h000_13FF, 26'h010_0000, MODE_PLAIN);
    layout.set_region(1, 26'h000_2000, 26'h000_23FF, 26'h010_0200, MODE_PACKED);
    layout.set_region(2, 26'h000_3000, 26'h000_30FF, 26'h000_0000, MODE_RAW);
    layout.set_region(3, 26'h000_4000, 26'h000_40FF, 26'h010_0400, MODE_PLAIN);
    layout.set_region(4, 26'h000_4080, 26'h000_41FF, 26'h010_0500, MODE_PACKED);
    layout.set_region(5, 26'h000_5000, 26'h000_50FF, 26'h010_0600, MODE_OFF);
    layout.set_region(6, 26'h3FF_FF00, 26'h3FF_FFFF, 26'h3FF_FFF8, MODE_PLAIN);
    layout.set_region(7, 26'h3FF_FE00, 26'h3FF_FEFF, 26'h000_0100, MODE_PACKED);
    layout.set_region(8, 26'h000_6100, 26'h000_60FF, 26'h010_0700, MODE_PLAIN);
    layout.set_region(15, 26'h000_6000, 26'h000_600D, 26'h010_0800, MODE_PACKED);
    return layout;
  endfunction

  // The standard layout with no table word left at 0, so that a word that a core reset
  // misses shows on the read-back. The extra regions end below their base and match nothing.
  function automatic iecc_layout full_layout();
    iecc_layout layout;
    layout = standard_layout();
    layout.check[2] = 26'h0FF_0000;
    layout.set_region(5, 26'h000_5000, 26'h000_4FFF, 26'h010_0600, MODE_PACKED);
    for (int r = 9; r < 15; r++) begin
      line_addr_t first;
      first = 26'h3F0_0000 + line_addr_t'(r * 256);
      layout.set_region(r, first, first - 1, 26'h020_0000 + line_addr_t'(r), 1 + r % 3);
    end
    return layout;
  endfunction

  // Regions of random mode, place and size that may overlap, with check areas that do not.
  // One region may have its check lines wrap past the top of the line space.
  function automatic iecc_layout random_layout();
    iecc_layout layout;
    longint check_next;
    bit wrapped;
    int used;
    layout = new();
    check_next = 64'h20_0000;
    wrapped = 0;
    used = 0;
    for (int r = 0; r < REGIONS; r++) begin
      int kind;
      int size;
      int per;
      longint first;
      longint last;
      longint checks;
      longint check_first;
      int choice;
      bit skip;
      bit top;
      bit wrap;
      skip = rng.chance(30);
      if (used >= 3 && skip) continue;
      choice = rng.below(100);
      kind = (choice < 38) ? MODE_PLAIN : (choice < 76) ? MODE_PACKED : (choice < 90) ? MODE_RAW : MODE_OFF;
      size = rng.range(1, 400);
      top = rng.chance(10);
      if (top) first = 64'h3FF_FFFF - longint'(rng.below(500));
      else first = 64'h1000 + longint'(rng.below(24'h6000));
      last = first + size - 1;
      if (last > 64'h3FF_FFFF) last = 64'h3FF_FFFF;
      if (rng.chance(4)) last = first - 1;
      per = (kind == MODE_PACKED) ? 14 : 8;
      checks = (last - first + per) / per;
      if (checks < 1) checks = 1;
      wrap = rng.chance(15);
      if (!wrapped && wrap) begin
        wrapped = 1;
        check_first = 64'h400_0000 - checks / 2 - 1;
      end else begin
        check_first = check_next;
        check_next += checks + longint'(rng.below(4));
      end
      layout.set_region(r, line_addr_t'(first), line_addr_t'(last), line_addr_t'(check_first), kind);
      used++;
    end
    return layout;
  endfunction

  function automatic line_addr_t pick_line_in(iecc_layout layout);
    int r;
    int choice;
    longint size;
    if (rng.chance(6)) return line_addr_t'(rng.next64());
    r = rng.below(REGIONS);
    for (int step = 0; step < REGIONS && layout.limit[r] == 0 && layout.base[r] == 0; step++) r = (r + 1) % REGIONS;
    choice = rng.below(100);
    if (choice < 4) return layout.base[r] - 1;
    if (choice < 8) return layout.base[r];
    if (choice < 12) return layout.limit[r];
    if (choice < 16) return layout.limit[r] + 1;
    size = longint'(layout.limit[r]) - longint'(layout.base[r]) + 1;
    if (size < 1) size = 1;
    return layout.base[r] + line_addr_t'(rng.below(int'(size)));
  endfunction

  // RESET CONTROL
  function automatic bit core_quiet_window();
    if (cycle < core_assert_cycle + 2) return 0;
    if (core_rise_cycle < 0) return 1;
    return cycle <= core_rise_cycle + RESET_DRAIN_CYCLES - 1;
  endfunction

  // True when core_rst_n was low in any cycle from first to last.
  function automatic bit core_low_in(int first, int last);
    foreach (core_low_first[i]) begin
      if (core_low_first[i] <= last && core_low_last[i] >= first) return 1;
    end
    return 0;
  endfunction

  // The lite side sees the core reset two to four cycles late, so a lite edge must refuse
  // transfers when the edge before it saw the reset.
  function automatic bit core_port_blocked();
    return core_low_in(cycle - 6, cycle - 4);
  endfunction

  function automatic bit core_normal();
    return core_rise_cycle >= 0 && cycle > core_rise_cycle + RESET_DRAIN_CYCLES + 4;
  endfunction

  function automatic void on_core_reset();
    model.core_reset();
    presented = null;
    foreach (window[i]) window[i].hold_data = 0;
    window.delete();
    r_beat = 0;
    r_waiting = 0;
    if (write_current != null) write_current.done_cycle = -2;
    write_current = null;
    foreach (phy_pending[i]) phy_pending[i].stale = 1;
    if (phy_current != null) phy_current.stale = 1;
    for (int k = 0; k < 64; k++) begin
      fetch_outstanding[k] = null;
      slot_owner[k] = null;
      slot_copy[k] = null;
      slot_stale_cycle[k] = -1;
      slot_release_cycle[k] = -1;
    end
    fetch_open.delete();
    first_fetch_order.delete();
    fetch_waiting = 0;
    next_slot = 0;
    table_en_seen = 0;
    table_en_grace = -1;
    table_pending = 0;
    last_first_cycle = -1;
    hold_check.delete();
    timed_writes.delete();
    ce_event_cycle = -1;
    ce_events_before = 0;
  endfunction

  function automatic void apply_resets();
    if (core_rst_n && !core_reset_target) begin
      core_rst_n = 1'b0;
      core_assert_cycle = cycle;
      core_rise_cycle = -1;
      core_low_first.push_back(cycle);
      core_low_last.push_back(32'h7FFF_FFFF);
      on_core_reset();
    end else if (!core_rst_n && core_reset_target) begin
      core_rst_n = 1'b1;
      core_rise_cycle = cycle;
      core_low_last[core_low_last.size() - 1] = cycle - 1;
      $display("INFO cycle %0d: core_rst_n released", cycle);
    end
    if (lite_rst_n && !lite_reset_target) begin
      lite_rst_n = 1'b0;
      lite_assert_cycle = cycle;
      lite_rise_cycle = -1;
      lite_low_edges = 0;
    end else if (!lite_rst_n && lite_reset_target) begin
      lite_rst_n = 1'b1;
      lite_rise_cycle = cycle;
      lite_edges_after_rise = 0;
      $display("INFO cycle %0d: lite_rst_n released", cycle);
    end
  endfunction

  // LITE CLOCK ENABLE
  function automatic void drive_lite_enable();
    lite_en_last = lite_clk_en;
    if (lite_hold_low) begin
      lite_clk_en = 1'b0;
    end else if (lite_double && lite_clk_en) begin
      lite_double = 0;
      if (core_normal()) model.status.phase_error();
    end else begin
      lite_clk_en = ~lite_clk_en;
    end
  endfunction

  // FRONT END
  function automatic void drive_requests();
    // Conditions with a call to the generator are split up, because the simulator may
    // evaluate such a call out of order inside a combined condition.
    if (!core_rst_n) begin
      presented = null;
    end else if (presented == null) begin
      // No new read from chk_inv_valid until the scheduler has taken the write and its update.
      if (front_queue.size() > 0 && !front_pause && !(front_write_hold && (write_current != null || write_applying.size() > 0))) begin
        bit gap;
        gap = rng.chance(front_gap_percent);
        if (!gap) begin
          presented = front_queue.pop_front();
          presented.present_cycle = cycle;
        end
      end
    end
    req_valid = (presented != null);
    if (presented != null) begin
      req_id = presented.id;
      req_addr = presented.address;
    end else begin
      req_id = 8'(rng.next64());
      req_addr = 32'(rng.next64());
    end
  endfunction

  function automatic void accept_request();
    iecc_request request;
    iecc_request owner;
    iecc_expect outcome;
    iecc_return item;
    int slot;

    request = presented;
    presented = null;
    slot = int'(req_slot);
    if (front_write_hold && write_applying.size() > 0) fail($sformatf("bench fault: read of %07h accepted before the scheduler took a write", request.line));
    if (!table_en_seen && cycle > table_en_grace) fail($sformatf("request for line %07h accepted while CTRL.TABLE_EN is clear", request.line));
    if (slot >= window_depth) fail($sformatf("request accepted into slot %0d, beyond WINDOW_DEPTH %0d", slot, window_depth));
    owner = slot_owner[slot % 64];
    if (owner != null) begin
      if (owner.data_done_cycle < 0) fail($sformatf("slot %0d taken again while %s still has data beats to come", slot, describe(owner)));
    end

    request.slot = slot;
    request.number = request_number++;
    request.generation = model.generation;
    request.accept_cycle = cycle;
    request.returned = model.memory.data(request.line) ^ request.flips;

    if (table_pending) begin
      iecc_expect other;
      outcome = model.predict(table_before, request.line, request.returned);
      other = model.predict(table_after, request.line, request.returned);
      request.outcomes.push_back(outcome);
      if (!other.same(outcome)) request.outcomes.push_back(other);
    end else begin
      request.outcomes.push_back(model.predict(model.table_now, request.line, request.returned));
    end
    foreach (request.outcomes[i]) begin
      if (request.outcomes[i].protected_line()) begin
        longint key;
        key = request.outcomes[i].check_key;
        if (epoch_requests.exists(key)) begin
          epoch_requests[key]++;
        end else begin
          epoch_requests[key] = 1;
          if (request.outcomes.size() == 1) first_fetch_order.push_back(key);
        end
      end
    end

    if (window.size() == 0) last_progress_cycle = cycle;
    window.push_back(request);
    if (window.size() > max_window) max_window = window.size();
    slot_owner[slot % 64] = request;
    item = new(0, {1'b0, 6'(slot)}, request.returned, cycle + 1 + rng.range(data_delay_min, data_delay_max));
    item.request = request;
    phy_pending.push_back(item);
    next_slot = (slot + 1) % window_depth;
    if (accept_deadline > 0) accept_deadline = 0;
  endfunction

  function automatic void sample_requests();
    if (req_ready && int'(req_slot) != next_slot) begin
      fail($sformatf("req_slot shows %0d while the next free slot in request order is %0d", req_slot, next_slot));
      next_slot = int'(req_slot);
    end
    if (req_valid && req_ready && presented != null) accept_request();
    // No request can be taken before CTRL.TABLE_EN is set, so the deadline waits for that write.
    if (accept_deadline > 0 && !model.status.table_enable && accept_deadline < cycle + 12) accept_deadline = cycle + 12;
    if (accept_deadline > 0 && cycle > accept_deadline) begin
      fail($sformatf("request presented after the reset is still waiting at cycle %0d", cycle));
      accept_deadline = 0;
    end
  endfunction

  // WRITE PATH
  function automatic void drive_invalidations();
    if (!core_rst_n) begin
      if (write_current != null) write_current.done_cycle = -2;
      write_current = null;
    end else if (write_current == null && write_queue.size() > 0 && !(front_write_hold && presented != null)) begin
      write_current = write_queue.pop_front();
    end
    chk_inv_valid = (write_current != null);
    chk_inv_addr = (write_current != null) ? write_current.check_address : 26'(rng.next64());
  endfunction

  function automatic void sample_invalidations();
    if (!(chk_inv_valid && chk_inv_ready)) return;

    // Every read accepted before this cycle must already have had its fetch accepted.
    foreach (window[i]) begin
      iecc_expect outcome;
      if (window[i].outcomes.size() != 1) continue;
      outcome = window[i].outcomes[0];
      if (!outcome.protected_line()) continue;
      if (outcome.check_key != model.check_key(outcome.check_line)) continue;
      if (!fetch_count.exists(outcome.check_key)) begin
        fail($sformatf("invalidation of check line %07h accepted before any fetch of check line %07h for %s",
                        write_current.check_address, outcome.check_line, describe(window[i])));
      end
    end

    if (write_current.change_data && update_delay == 0) model.memory.write(write_current.line, write_current.value);
    if (write_current.change_data && update_delay > 0) begin
      write_current.apply_cycle = cycle + update_delay;
      write_applying.push_back(write_current);
    end
    model.invalidate(write_current.check_address, write_current.check_flips);
    for (int k = 0; k < CHECK_SLOTS; k++) begin
      if (slot_copy[k] != null && slot_stale_cycle[k] < 0) begin
        if (slot_copy[k].address == write_current.check_address) slot_stale_cycle[k] = cycle;
      end
    end
    write_current.done_cycle = cycle;
    write_current = null;
    write_count++;
  endfunction

  // The scheduler takes a write's data and check-line update update_delay cycles after its handshake.
  function automatic void apply_writes();
    while (write_applying.size() > 0 && write_applying[0].apply_cycle <= cycle) begin
      model.memory.write(write_applying[0].line, write_applying[0].value);
      void'(write_applying.pop_front());
    end
  endfunction

  // SCHEDULER AND PHY
  function automatic bit phy_eligible(iecc_return item);
    if (item.earliest > cycle) return 0;
    if (item.request != null) begin
      if (item.request.hold_data) return 0;
    end
    if (item.fetch != null) begin
      if (item.fetch.hold) return 0;
    end
    return 1;
  endfunction

  function automatic int phy_pick();
    int choices [$];
    foreach (phy_pending[i]) begin
      if (phy_pending[i].stale) return (cycle >= stale_from_cycle) ? i : -1;
    end
    foreach (phy_pending[i]) begin
      if (phy_eligible(phy_pending[i])) choices.push_back(i);
    end
    if (choices.size() == 0) return -1;
    if (phy_in_order) return choices[0];
    return choices[rng.below(choices.size())];
  endfunction

  function automatic void send_beat();
    iecc_return item;
    item = phy_current;
    phy_valid = 1'b1;
    phy_tag = item.tag;
    phy_data = item.content[128*phy_beat +: 128];
    beats_sent++;
    if (item.beats == 1) begin
      $display("INFO cycle %0d: beat with tag %02h sent, to be dropped", cycle, item.tag);
      drop_cycle = cycle;
      if (item.is_check) stray_check_now = 1;
      if (core_normal()) model.status.dropped_beat();
      stray_count++;
    end else if (!item.stale) begin
      if (item.request != null) begin
        item.request.data_beats++;
        if (item.request.data_beats == 4) item.request.data_done_cycle = cycle;
      end
      if (item.fetch != null) begin
        item.fetch.beats++;
        if (item.fetch.beats == 4) begin
          item.fetch.fourth_cycle = cycle;
          fetch_outstanding[item.fetch.slot] = null;
          fetch_open.delete(item.fetch.key);
          fourth_cycles[item.fetch.key].push_back(cycle);
        end
      end
    end else if (core_rise_cycle >= 0 && cycle > core_rise_cycle + RESET_DRAIN_CYCLES - 2) begin
      fail("bench fault: a return issued before the core reset was still being sent after the drain");
    end
    phy_beat++;
    if (phy_beat == item.beats) phy_current = null;
  endfunction

  function automatic void drive_phy();
    bit mid_line;
    bit stale_waiting;
    int index;

    phy_valid = 1'b0;
    phy_tag = 7'(rng.next64());
    phy_data = {rng.next64(), rng.next64()};
    stray_check_now = 0;
    mid_line = (phy_current != null);

    if (!mid_line) begin
      if (stray_queue.size() > 0 && core_normal()) begin
        phy_current = stray_queue.pop_front();
        phy_beat = 0;
        if (phy_current.any_free_slot) begin
          // A beat meant for any empty slot: pick the slot now, since reads move on meanwhile.
          index = free_data_slot();
          if (index < 0) phy_current = null;
          else phy_current.tag = {1'b0, 6'(index)};
        end
      end else begin
        bit gap;
        stale_waiting = 0;
        if (phy_pending.size() > 0) stale_waiting = phy_pending[0].stale;
        gap = rng.chance(phy_line_gap_percent);
        if (stale_waiting || !gap) begin
          index = phy_pick();
          if (index >= 0) begin
            phy_current = phy_pending[index];
            phy_pending.delete(index);
            phy_beat = 0;
          end
        end
      end
      if (phy_current != null) send_beat();
    end else if (phy_current.stale) begin
      if (cycle >= stale_from_cycle) send_beat();
    end else if (!rng.chance(phy_beat_gap_percent)) begin
      send_beat();
    end
  endfunction

  function automatic void drive_fetch_ready();
    if (stray_check_now || fetch_hold) chk_req_ready = 1'b0;
    else chk_req_ready = rng.chance(fetch_ready_percent);
  endfunction

  // CHECK SLOT CONTENTS
  // The fetch tag names the slot, so the bench knows which check line each slot holds.
  function automatic bit copy_valid(int k);
    if (slot_copy[k] == null) return 0;
    return slot_copy[k].key == model.check_key(slot_copy[k].address);
  endfunction

  function automatic int buffered_slot(longint key);
    for (int k = 0; k < CHECK_SLOTS; k++) begin
      if (copy_valid(k) && slot_copy[k].key == key) return k;
    end
    return -1;
  endfunction

  // A stale copy is taken as gone only some cycles after its last holder has left the
  // R channel, because the block may let it go at any point before that.
  function automatic bit slot_known_empty(int k);
    iecc_fetch copy;
    copy = slot_copy[k];
    if (copy == null) return 1;
    if (copy_valid(k)) return 0;
    if (copy.beats < 4 || cycle <= copy.fourth_cycle + SLOT_MARGIN) return 0;
    if (cycle <= slot_stale_cycle[k] + SLOT_MARGIN || cycle <= slot_release_cycle[k] + SLOT_MARGIN) return 0;
    foreach (window[i]) begin
      foreach (window[i].outcomes[j]) begin
        if (window[i].outcomes[j].check_key == copy.key) return 0;
      end
    end
    return 1;
  endfunction

  function automatic int slots_in_use();
    int count;
    count = 0;
    for (int k = 0; k < CHECK_SLOTS; k++) begin
      if (slot_copy[k] != null) count++;
    end
    return count;
  endfunction

  function automatic void check_slot_choice(iecc_fetch fetch);
    int k;
    k = fetch.slot;
    for (int j = 0; j < CHECK_SLOTS; j++) begin
      if (fetch_outstanding[j] != null) continue;
      if (copy_valid(j) && slot_copy[j].key == fetch.key) begin
        fail($sformatf("fetch of check line %07h while its copy fetched in cycle %0d is still buffered in check slot %0d",
                        fetch.address, slot_copy[j].accept_cycle, j));
      end
    end
    if (copy_valid(k) && fetch_outstanding[k] == null) begin
      for (int j = 0; j < CHECK_SLOTS; j++) begin
        if (j != k && slot_known_empty(j)) begin
          fail($sformatf("fetch of check line %07h into check slot %0d evicts buffered check line %07h while check slot %0d is empty",
                          fetch.address, k, slot_copy[k].address, j));
          break;
        end
      end
    end
    slot_copy[k] = fetch;
    slot_stale_cycle[k] = -1;
    slot_release_cycle[k] = -1;
  endfunction

  function automatic void sample_fetches();
    iecc_fetch fetch;
    iecc_return item;
    int k;
    bit grace;

    grace = (cycle <= core_assert_cycle + 1) && core_rise_cycle < 0;
    if (fetch_waiting && !grace && core_rst_n) begin
      if (!chk_req_valid || chk_req_addr != fetch_waiting_addr || chk_req_tag != fetch_waiting_tag) begin
        fail($sformatf("chk_req withdrawn or changed before its handshake (was %07h tag %02h)", fetch_waiting_addr, fetch_waiting_tag));
      end
    end
    fetch_waiting = chk_req_valid && !chk_req_ready && core_rst_n;
    fetch_waiting_addr = chk_req_addr;
    fetch_waiting_tag = chk_req_tag;
    if (!(chk_req_valid && chk_req_ready)) return;

    k = int'(chk_req_tag[5:0]);
    fetch = new();
    fetch.slot = k;
    fetch.hold = hold_check.exists(int'(chk_req_addr));
    fetch.address = chk_req_addr;
    fetch.generation = model.generation;
    fetch.epoch = model.epoch_of(chk_req_addr);
    fetch.key = model.check_key(chk_req_addr);
    fetch.accept_cycle = cycle;
    fetch.beats = 0;
    fetch.fourth_cycle = -1;
    fetch.content = model.check_copy(chk_req_addr);
    item = new(1, chk_req_tag, fetch.content, cycle + 1 + rng.range(check_delay_min, check_delay_max));
    item.fetch = fetch;
    fetch_total++;

    if (grace || !core_rst_n) begin
      item.stale = 1;
      phy_pending.push_back(item);
      return;
    end
    if (!chk_req_tag[6]) fail($sformatf("chk_req_tag %02h does not have bit 6 set", chk_req_tag));
    if (fetch_outstanding[k] != null) begin
      fail($sformatf("fetch of %07h on check slot %0d while the fetch of %07h on that slot is still outstanding",
                      chk_req_addr, k, fetch_outstanding[k].address));
    end
    if (!epoch_requests.exists(fetch.key)) begin
      fail($sformatf("fetch of check line %07h, which no read accepted since its last invalidation needs", chk_req_addr));
    end
    if (fetch_open.exists(fetch.key)) begin
      fail($sformatf("second fetch of check line %07h while a copy of it is still being fetched", chk_req_addr));
    end else if (last_fetch_cycle.exists(fetch.key)) begin
      // A read accepted before the previous fetch whose data is still incomplete holds
      // that copy, so the copy is still buffered and must be shared.
      foreach (window[i]) begin
        iecc_request holder;
        holder = window[i];
        if (holder.outcomes.size() != 1) continue;
        if (holder.outcomes[0].check_key != fetch.key) continue;
        if (holder.accept_cycle >= last_fetch_cycle[fetch.key]) continue;
        if (holder.data_done_cycle >= 0 && holder.data_done_cycle < cycle) continue;
        fail($sformatf("second fetch of check line %07h while %s still holds the earlier copy", chk_req_addr, describe(holder)));
        break;
      end
    end
    last_fetch_cycle[fetch.key] = cycle;
    // The first read of a check line in an epoch finds no copy, so its fetch must leave
    // in request order with the other first reads.
    if (!fetch_count.exists(fetch.key)) begin
      foreach (first_fetch_order[i]) begin
        if (first_fetch_order[i] == fetch.key) begin
          if (i > 0) fail($sformatf("fetch of %07h overtakes the fetch needed by an earlier read", chk_req_addr));
          first_fetch_order.delete(i);
          break;
        end
      end
    end
    if (fetch_count.exists(fetch.key)) fetch_count[fetch.key]++;
    else fetch_count[fetch.key] = 1;
    if (k < CHECK_SLOTS) check_slot_choice(fetch);
    fetch_open[fetch.key] = 1;
    fetch_outstanding[k] = fetch;
    phy_pending.push_back(item);
  endfunction

  // R CHANNEL
  function automatic void drive_r_ready();
    if (rready_hold_low) axi_rready = 1'b0;
    else if (rready_toggle) axi_rready = cycle[0];
    else axi_rready = rng.chance(rready_percent);
  endfunction

  function automatic void measure_latency(iecc_request request);
    int head;
    longint key;
    int check_cycle;
    bit check_last;

    check_last = 0;
    if (request.data_done_cycle < 0 || request.data_done_cycle >= cycle) begin
      fail($sformatf("first R beat of %s before its fourth data beat", describe(request)));
      return;
    end
    head = request.accept_cycle + 8;
    if (request.data_done_cycle + 2 > head) head = request.data_done_cycle + 2;
    if (request.outcomes.size() != 1) return;
    if (request.outcomes[0].protected_line()) begin
      key = request.outcomes[0].check_key;
      check_cycle = -1;
      if (fourth_cycles.exists(key)) begin
        int arrivals [$];
        arrivals = fourth_cycles[key];
        foreach (arrivals[i]) begin
          if (arrivals[i] < cycle && arrivals[i] > check_cycle) check_cycle = arrivals[i];
        end
      end
      if (check_cycle < 0) begin
        fail($sformatf("first R beat of %s before any copy of its check line had arrived", describe(request)));
        return;
      end
      check_last = check_cycle + 2 > head && check_cycle + 2 > last_first_cycle - 1;
      if (check_cycle + 2 > head) head = check_cycle + 2;
    end
    if (last_first_cycle >= 0 && last_first_cycle - 1 > head) head = last_first_cycle - 1;
    if (last_rready_low >= head) return;
    request.latency = cycle - head;
    latency_lines++;
    if (request.latency > max_latency) max_latency = request.latency;
    if (request.latency > LATENCY_LIMIT) begin
      fail($sformatf("retire latency %0d for %s: complete at the head in cycle %0d, first R beat in cycle %0d",
                      request.latency, describe(request), head, cycle));
    end

    // A line whose check line comes in last is complete in the cycle after its fourth check
    // beat is taken, and leaves through the retire stages without waiting. The R FIFO holds
    // nothing of an earlier line then, unless axi_rready fell after that line's first beat.
    if (check_last && (last_first_cycle < 0 || last_rready_low < last_first_cycle) && request.latency > RETIRE_STAGES) begin
      fail($sformatf("retire latency %0d for %s with its check line last (fourth check beat in cycle %0d, first R beat in cycle %0d)",
                      request.latency, describe(request), check_cycle, cycle));
    end
  endfunction

  function automatic void retire_head();
    iecc_request request;
    request = window.pop_front();
    model.retire(request, request.outcomes[0]);
    for (int k = 0; k < CHECK_SLOTS; k++) begin
      if (slot_copy[k] == null) continue;
      foreach (request.outcomes[i]) begin
        if (request.outcomes[i].check_key == slot_copy[k].key) slot_release_cycle[k] = cycle;
      end
    end
    event_count += request.outcomes[0].event_result.size();
    last_first_cycle = request.first_r_cycle;
    first_cycle_of[request.number] = request.first_r_cycle;
    retired_count++;
    r_beat = 0;
  endfunction

  // The beat offered now left the decoder in the cycle before, unless it may have waited in the R FIFO.
  function automatic void record_ce_events(iecc_request request);
    int count;
    count = 0;
    if (request.outcomes.size() != 1) begin
      fail($sformatf("bench fault: %s has more than one outcome while CE events are timed", describe(request)));
      return;
    end
    foreach (request.outcomes[0].event_result[i]) begin
      if (request.outcomes[0].event_beat[i] == r_beat && request.outcomes[0].event_result[i] == CORRECTED) count++;
    end
    if (count == 0) return;
    if (last_rready_low > last_rvalid_low) fail($sformatf("bench fault: CE events of %s with axi_rready low since axi_rvalid was last low", describe(request)));
    ce_event_cycle = cycle - 1;
    ce_event_count = count;
  endfunction

  function automatic void check_r_beat();
    iecc_request request;
    iecc_expect alive [$];

    request = window[0];
    if (model.status.ce_timed && !r_waiting) record_ce_events(request);
    if (r_beat == 0 && request.first_r_cycle < 0) begin
      request.first_r_cycle = cycle;
      measure_latency(request);
    end
    if (axi_rid != request.id) fail($sformatf("beat %0d of %s has axi_rid %02h", r_beat, describe(request), axi_rid));
    if (axi_rlast != (r_beat == 3)) fail($sformatf("beat %0d of %s has axi_rlast %0d", r_beat, describe(request), axi_rlast));

    foreach (request.outcomes[i]) begin
      if (axi_rdata == request.outcomes[i].beat[r_beat] && axi_rresp == request.outcomes[i].resp[r_beat]) alive.push_back(request.outcomes[i]);
    end
    if (alive.size() == 0) begin
      iecc_expect outcome;
      outcome = request.outcomes[0];
      fail($sformatf("beat %0d of %s: expected data %032h resp %0d, seen data %032h resp %0d (differing bits %032h, injected data flips %032h)",
                      r_beat, describe(request), outcome.beat[r_beat], outcome.resp[r_beat], axi_rdata, axi_rresp,
                      axi_rdata ^ outcome.beat[r_beat], request.flips[128*r_beat +: 128]));
    end else if (alive.size() < request.outcomes.size()) begin
      request.outcomes = alive;
    end

    if (axi_rready) begin
      beat_count++;
      last_progress_cycle = cycle;
      r_beat++;
      if (r_beat == 4) retire_head();
    end
  endfunction

  function automatic void sample_r();
    bit grace;
    grace = (cycle <= core_assert_cycle + 1) && core_rise_cycle < 0;
    if (r_waiting && !grace) begin
      if (!axi_rvalid || axi_rdata != r_waiting_data || axi_rid != r_waiting_id || axi_rresp != r_waiting_resp || axi_rlast != r_waiting_last) begin
        fail("R beat withdrawn or changed before its handshake");
      end
    end
    if (axi_rvalid && !grace && core_rst_n) begin
      if (window.size() == 0) fail($sformatf("R beat (id %02h) with no read outstanding", axi_rid));
      else check_r_beat();
    end
    r_waiting = axi_rvalid && !axi_rready && !grace && core_rst_n;
    r_waiting_data = axi_rdata;
    r_waiting_id = axi_rid;
    r_waiting_resp = axi_rresp;
    r_waiting_last = axi_rlast;
  endfunction

  // CONTROL PORT MASTER
  function automatic void drive_lite_master();
    if (!lite_rst_n) begin
      if (writer_busy) begin
        writer_busy = 0;
        table_pending = 0;
      end
      if (reader_busy) begin
        reader_busy = 0;
        reader_lost = 1;
      end
      csr_awvalid = 1'b0;
      csr_wvalid = 1'b0;
      csr_arvalid = 1'b0;
      csr_bready = 1'b0;
      csr_rready = 1'b0;
      writer_b_waiting = 0;
      reader_r_waiting = 0;
      return;
    end

    if (lite_edge) begin
      if (writer_busy) begin
        if (writer_aw_done) csr_awvalid = 1'b0;
        if (writer_w_done || writer_w_hold) csr_wvalid = 1'b0;
        else csr_wvalid = 1'b1;
      end
      if (reader_busy && reader_ar_done) csr_arvalid = 1'b0;
      csr_bready = rng.chance(lite_ready_percent);
      csr_rready = rng.chance(lite_ready_percent);
    end

    if (!writer_busy && writer_start && cycle >= writer_start_at) begin
      writer_start = 0;
      writer_busy = 1;
      writer_op_start = cycle;
      writer_address = writer_next_address;
      writer_data = writer_next_data;
      writer_strobe = writer_next_strobe;
      writer_aw_done = 0;
      writer_w_done = 0;
      writer_generation = model.generation;
      writer_late = rng.chance(25);
      csr_awvalid = 1'b1;
      csr_awaddr = writer_address;
      csr_wvalid = !writer_late && !writer_w_hold;
      writer_first_cycle = -1;
      csr_wdata = writer_data;
      csr_wstrb = writer_strobe;
    end
    if (!reader_busy && reader_start && cycle >= reader_start_at) begin
      reader_start = 0;
      reader_busy = 1;
      reader_lost = 0;
      reader_op_start = cycle;
      reader_address = reader_next_address;
      reader_ar_done = 0;
      csr_arvalid = 1'b1;
      csr_araddr = reader_address;
    end
  endfunction

  function automatic void write_accepted();
    logic [11:0] word;
    word = {writer_address[11:2], 2'b00};
    writer_generation = model.generation;
    if (word >= REG_REGION && word < REG_REGION + 12'h100) begin
      table_before = model.table_now.copy();
      table_after = model.table_now.copy();
      table_after.write_register(word, writer_data, writer_strobe);
      table_pending = !table_after.same(table_before);
    end
    if (word == REG_CTRL && writer_strobe[0] && writer_data[0]) table_en_seen = 1;
  endfunction

  function automatic void write_completed();
    logic [11:0] word;
    word = {writer_address[11:2], 2'b00};
    table_pending = 0;
    if (writer_generation != model.generation) return;
    if (word == REG_CTRL && writer_strobe[0] && !writer_data[0] && table_en_seen) begin
      table_en_seen = 0;
      table_en_grace = cycle + 4;
    end
    if (word == REG_CTRL && writer_strobe[0] && writer_data[0] && accept_deadline > 0 && accept_deadline < cycle + 12) begin
      accept_deadline = cycle + 12;
    end
    if (model.status.ce_timed && (word == REG_CE_COUNT || word == REG_IRQ_STATUS || word == REG_CE_THRESHOLD)) return;
    model.status.write_register(writer_address, writer_data, writer_strobe, model.table_now);
  endfunction

  // A counter clear and a threshold write are writes of cycle c + 1 and a write of IRQ_STATUS is one
  // of cycle c + 2, for the last handshake at lite edge c.
  function automatic void schedule_timed_write();
    timed_write_t write;
    write.word = {writer_address[11:2], 2'b00};
    write.data = writer_data;
    write.strobe = writer_strobe;
    write.at = cycle + 2;
    if (write.word == REG_CE_COUNT) begin
      if (writer_strobe == 4'b0000) return;
      write.at = cycle + 1;
    end else if (write.word == REG_CE_THRESHOLD) begin
      write.at = cycle + 1;
    end else if (write.word == REG_IRQ_STATUS) begin
      if (!writer_strobe[0]) return;
    end else begin
      return;
    end
    timed_writes.push_back(write);
  endfunction

  // Cycle t in the CE rule: the clear or write-1-to-clear of the cycle, then its events, and a
  // threshold write last, because an event of that cycle is judged against the old value.
  function automatic void advance_ce_timeline();
    int t;
    int events;
    timed_write_t later [$];
    t = cycle - 1;
    events = (ce_event_cycle == t) ? ce_event_count : 0;
    foreach (timed_writes[i]) begin
      if (timed_writes[i].at > t || timed_writes[i].word == REG_CE_THRESHOLD) continue;
      if (timed_writes[i].word == REG_CE_COUNT) begin
        model.status.ce_count = 0;
        if (events > 0) clear_with_event++;
      end else begin
        model.status.irq_status = model.status.irq_status & ~timed_writes[i].data[4:0];
        if (timed_writes[i].data[IRQ_CE] && events > 0) w1c_with_event++;
        if (timed_writes[i].data[IRQ_CE] && events == 0 && ce_events_before > 0) w1c_after_event++;
      end
    end
    model.status.ce_cycle(events);
    foreach (timed_writes[i]) begin
      if (timed_writes[i].at > t) begin
        later.push_back(timed_writes[i]);
      end else if (timed_writes[i].word == REG_CE_THRESHOLD) begin
        logic [15:0] old_threshold;
        old_threshold = model.status.ce_threshold;
        model.status.write_threshold(timed_writes[i].data, timed_writes[i].strobe);
        if (events > 0 && model.status.ce_threshold > old_threshold) threshold_up_with_event++;
        if (events > 0 && model.status.ce_threshold < old_threshold) threshold_down_with_event++;
      end
    end
    timed_writes = later;
    ce_events_before = events;
  endfunction

  function automatic void sample_lite_handshakes();
    bit blocked;
    bit lite_blocked;
    blocked = core_port_blocked();

    // Lite edges are numbered from the first one that samples lite_rst_n high. The port
    // stays shut up to edge 3 and must take a waiting transfer at edge 4, unless the core
    // side may still hold it off.
    lite_edges_after_rise++;
    lite_blocked = lite_edges_after_rise <= 3;
    if (lite_blocked && (csr_awready || csr_wready || csr_arready)) begin
      fail($sformatf("csr ready high at lite edge %0d after lite_rst_n rose (awready %0d, wready %0d, arready %0d)",
                      lite_edges_after_rise, csr_awready, csr_wready, csr_arready));
    end
    if (lite_edges_after_rise == 4 && core_rst_n && core_rise_cycle >= 0 && cycle > core_rise_cycle + 8) begin
      bit read_waiting;
      bit write_waiting;
      read_waiting = csr_arvalid && reader_busy && !reader_ar_done;
      write_waiting = csr_awvalid && writer_busy && !writer_aw_done;
      if (read_waiting && !write_waiting && !csr_arready) fail("csr_arready low at lite edge 4 after lite_rst_n rose, with a read waiting");
      if (write_waiting && !read_waiting && !csr_awready) fail("csr_awready low at lite edge 4 after lite_rst_n rose, with a write waiting");
      if (read_waiting && write_waiting && !csr_arready && !csr_awready) fail("csr_arready and csr_awready low at lite edge 4 after lite_rst_n rose");
    end

    if (csr_awvalid && csr_awready && writer_busy && !writer_aw_done) begin
      if (blocked) fail("csr_awready high while the core domain is in reset");
      writer_aw_done = 1;
      if (writer_first_cycle < 0) writer_first_cycle = cycle;
      if (writer_w_done) writer_complete_cycle = cycle;
    end
    if (csr_wvalid && csr_wready && writer_busy && !writer_w_done) begin
      if (blocked) fail("csr_wready high while the core domain is in reset");
      writer_w_done = 1;
      if (writer_first_cycle < 0) writer_first_cycle = cycle;
      if (writer_aw_done) writer_complete_cycle = cycle;
      write_accepted();
    end
    if (model.status.ce_timed && writer_busy && writer_aw_done && writer_w_done && writer_complete_cycle == cycle) schedule_timed_write();
    if (csr_arvalid && csr_arready && reader_busy && !reader_ar_done) begin
      if (blocked) fail("csr_arready high while the core domain is in reset");
      reader_ar_done = 1;
      reader_ar_cycle = cycle;
    end
  endfunction

  function automatic void sample_lite_responses(bit aw_before, bit w_before, bit ar_before);
    if (writer_b_waiting && (!csr_bvalid || csr_bresp != writer_b_waiting_resp)) fail("B response withdrawn or changed before its handshake");
    if (reader_r_waiting && (!csr_rvalid || csr_rdata != reader_r_waiting_data || csr_rresp != reader_r_waiting_resp)) begin
      fail("R response withdrawn or changed before its handshake");
    end
    writer_b_waiting = csr_bvalid && !csr_bready;
    writer_b_waiting_resp = csr_bresp;
    reader_r_waiting = csr_rvalid && !csr_rready;
    reader_r_waiting_data = csr_rdata;
    reader_r_waiting_resp = csr_rresp;

    if (csr_bvalid) begin
      if (!(writer_busy && aw_before && w_before)) begin
        fail("B response with no write outstanding");
      end else if (csr_bready) begin
        bit caught;
        caught = core_low_in(writer_first_cycle - CAUGHT_BEFORE, writer_complete_cycle + WRITE_CAUGHT_AFTER);
        if (csr_bresp != (caught ? RESP_SLVERR : RESP_OKAY)) begin
          fail($sformatf("write of %03h answered with BRESP %0d, handshakes in cycles %0d and %0d, core reset %0d to %0d",
                          writer_address, csr_bresp, writer_first_cycle, writer_complete_cycle,
                          core_assert_cycle, core_rise_cycle));
        end
        if (caught) begin
          writer_errors++;
          table_pending = 0;
          table_en_seen = model.status.table_enable;
        end else begin
          write_completed();
        end
        writer_busy = 0;
      end
    end
    if (csr_rvalid) begin
      if (!(reader_busy && ar_before)) begin
        fail("R response with no read outstanding");
      end else if (csr_rready) begin
        bit caught;
        caught = core_low_in(reader_ar_cycle - CAUGHT_BEFORE, reader_ar_cycle + READ_CAUGHT_AFTER);
        if (csr_rresp != (caught ? RESP_SLVERR : RESP_OKAY) || (caught && csr_rdata != 32'd0)) begin
          fail($sformatf("read of %03h answered with RRESP %0d and %08h, AR in cycle %0d, core reset %0d to %0d",
                          reader_address, csr_rresp, csr_rdata, reader_ar_cycle, core_assert_cycle, core_rise_cycle));
        end
        if (caught) begin
          reader_errors++;
          reader_lost = 1;
        end
        reader_r_cycle = cycle;
        reader_result = csr_rdata;
        reader_busy = 0;
      end
    end
  endfunction

  // CYCLE LOOP
  function automatic void drive_phase();
    cycle++;
    apply_resets();
    apply_writes();
    drive_lite_enable();
    drive_requests();
    drive_invalidations();
    drive_phy();
    drive_fetch_ready();
    drive_r_ready();
    drive_lite_master();
  endfunction

  function automatic void check_static();
    if (cycle > 2 && !test_mode && scan_out != 8'h00) fail($sformatf("scan_out is %02h with test_mode low", scan_out));
    if (core_quiet_window()) begin
      if (req_ready) fail("req_ready high during core reset or drain");
      if (chk_req_valid) fail("chk_req_valid high during core reset or drain");
      if (chk_inv_ready) fail("chk_inv_ready high during core reset or drain");
      if (axi_rvalid) fail("axi_rvalid high during core reset or drain");
    end
    // The lite reset takes effect at the second lite edge that samples it low.
    if (!lite_rst_n && lite_low_edges >= 2) begin
      if (csr_awready || csr_wready || csr_arready) fail("a csr ready is high during lite reset");
      if (csr_bvalid || csr_rvalid) fail("a csr response is valid during lite reset");
      if (csr_irq) fail("csr_irq high during lite reset");
    end
    if (writer_busy && cycle - writer_op_start > 3000) stop_run($sformatf("watchdog: write of %03h open for 3000 cycles", writer_address));
    if (reader_busy && cycle - reader_op_start > 3000) stop_run($sformatf("watchdog: read of %03h open for 3000 cycles", reader_address));
    if (cycle > max_cycles) stop_run($sformatf("watchdog: test still running after %0d cycles", max_cycles));
    if (presented != null) begin
      if (cycle - presented.present_cycle > STALL_LIMIT) begin
        stop_run($sformatf("watchdog: read of line %07h presented for %0d cycles and not accepted", presented.line, STALL_LIMIT));
      end
    end
    if (window.size() > 0 && cycle - last_progress_cycle > STALL_LIMIT) begin
      stop_run($sformatf("watchdog: no R beat for %0d cycles with %0d reads outstanding, head %s",
                         STALL_LIMIT, window.size(), describe(window[0])));
    end
  endfunction

  function automatic void sample_phase();
    bit aw_before;
    bit w_before;
    bit ar_before;

    lite_edge = lite_clk_en && !lite_en_last;
    if (cycle == core_assert_cycle && cycle > 8) $display("INFO cycle %0d: core_rst_n asserted, lite_clk_en %0d", cycle, lite_clk_en);
    if (cycle == lite_assert_cycle && cycle > 8) $display("INFO cycle %0d: lite_rst_n asserted, lite_clk_en %0d", cycle, lite_clk_en);
    check_static();
    if (lite_edge && !lite_rst_n) lite_low_edges++;
    sample_invalidations();
    sample_fetches();
    aw_before = writer_aw_done;
    w_before = writer_w_done;
    ar_before = reader_ar_done;
    if (lite_edge && lite_rst_n) sample_lite_handshakes();
    sample_requests();
    sample_r();
    if (lite_edge && lite_rst_n) sample_lite_responses(aw_before, w_before, ar_before);
    if (!axi_rready) last_rready_low = cycle;
    if (!axi_rvalid) last_rvalid_low = cycle;
    if (model.status.ce_timed) advance_ce_timeline();
  endfunction

  task automatic cycle_loop();
    forever begin
      @(posedge core_clk);
      #(period_ns * 0.15);
      drive_phase();
      #(period_ns * 0.30);
      sample_phase();
      if (stop_requested) begin
        $display("INFO run stopped: %s", stop_reason);
        report_summary();
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // SCENARIO PRIMITIVES
  // Scenario code runs just after each rising edge, ahead of the drive phase, so a change
  // it makes takes effect in the cycle that has just begun.
  task automatic tick(int count = 1);
    repeat (count) begin
      @(posedge core_clk);
      #(period_ns * 0.05);
    end
  endtask

  function automatic logic [31:0] line_address(line_addr_t line);
    return {line, 6'(rng.below(64))};
  endfunction

  function automatic iecc_request issue(line_addr_t line, line_t flips = '0, int id = -1);
    iecc_request request;
    logic [7:0] request_id;
    request_id = 8'(id);
    if (id < 0) request_id = 8'(rng.below(256));
    request = new(request_id, line_address(line), flips);
    front_queue.push_back(request);
    return request;
  endfunction

  function automatic line_addr_t protecting_line(line_addr_t line);
    longint check_line;
    check_line = model.memory.dram.protecting_check_line(line);
    if (check_line < 0) return SPARE_CHECK_LINE | line_addr_t'(line[7:0]);
    return line_addr_t'(check_line);
  endfunction

  function automatic iecc_write queue_write(line_addr_t line, line_t check_flips = '0);
    iecc_write update;
    update = new();
    update.change_data = 1;
    update.line = line;
    update.value = rng.line();
    update.check_address = protecting_line(line);
    update.check_flips = check_flips;
    write_queue.push_back(update);
    return update;
  endfunction

  function automatic iecc_write queue_invalidate(line_addr_t check_address, line_t check_flips = '0);
    iecc_write update;
    update = new();
    update.check_address = check_address;
    update.check_flips = check_flips;
    write_queue.push_back(update);
    return update;
  endfunction

  task automatic wait_write(iecc_write update);
    while (update.done_cycle == -1) tick();
  endtask

  task automatic wait_accepted(iecc_request request);
    while (request.accept_cycle < 0) tick();
  endtask

  task automatic wait_data(iecc_request request);
    while (request.data_done_cycle < 0) tick();
  endtask

  function automatic bit bench_idle();
    if (front_queue.size() > 0 || presented != null || window.size() > 0) return 0;
    if (phy_pending.size() > 0 || phy_current != null || stray_queue.size() > 0) return 0;
    if (write_queue.size() > 0 || write_current != null) return 0;
    return 1;
  endfunction

  task automatic wait_idle();
    while (!bench_idle()) tick();
    tick(16);
  endtask

  task automatic start_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int start_at = 0);
    while (writer_busy || writer_start) tick();
    writer_next_address = address;
    writer_next_data = data;
    writer_next_strobe = strobe;
    writer_start_at = start_at;
    writer_start = 1;
  endtask

  task automatic wait_writer();
    while (writer_busy || writer_start) tick();
  endtask

  task automatic start_read(logic [11:0] address, int start_at = 0);
    while (reader_busy || reader_start) tick();
    reader_next_address = address;
    reader_start_at = start_at;
    reader_start = 1;
  endtask

  task automatic wait_reader();
    while (reader_busy || reader_start) tick();
  endtask

  task automatic csr_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    start_write(address, data, strobe);
    wait_writer();
  endtask

  task automatic csr_read(logic [11:0] address, output logic [31:0] data);
    start_read(address);
    wait_reader();
    data = reader_result;
  endtask

  task automatic csr_expect_value(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    csr_read(address, value);
    if (reader_lost) begin
      fail($sformatf("read of %s (%03h) was lost", what, address));
    end else if ((value & mask) != (expected & mask)) begin
      fail($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", what, address, value, expected, mask));
    end
  endtask

  task automatic csr_expect(logic [11:0] address, string what);
    logic [31:0] expected;
    logic [31:0] ignore;
    expected = model.status.read_register(address, model.table_now, ignore);
    csr_expect_value(address, expected, ~ignore, what);
  endtask

  task automatic check_quiet_registers(string where);
    $display("INFO cycle %0d: register check (%s)", cycle, where);
    csr_expect(REG_CE_COUNT, "CE_COUNT");
    csr_expect(REG_UE_COUNT, "UE_COUNT");
    csr_expect(REG_PROT_COUNT, "PROT_COUNT");
    csr_expect(REG_IRQ_STATUS, "IRQ_STATUS");
    csr_expect(REG_IRQ_ENABLE, "IRQ_ENABLE");
    csr_expect(REG_LOG_STATUS, "LOG_STATUS");
    if (model.status.log_valid) csr_expect(REG_LOG_ADDR, "LOG_ADDR");
    csr_expect(REG_CTRL, "CTRL");
    csr_expect_value(REG_STATUS, 32'h2, 32'h3, "STATUS (idle, not draining)");
    tick(4);
    if (csr_irq != model.status.irq_line()) begin
      fail($sformatf("csr_irq is %0d with IRQ_STATUS %02h and IRQ_ENABLE %02h", csr_irq, model.status.irq_status, model.status.irq_enable));
    end
  endtask

  task automatic clear_events();
    csr_write(REG_LOG_STATUS, 32'h1);
    csr_write(REG_CE_COUNT, 32'h0);
    csr_write(REG_UE_COUNT, 32'h0);
    csr_write(REG_PROT_COUNT, 32'h0);
    csr_write(REG_IRQ_STATUS, 32'h1F);
  endtask

  // Counter read while reads are in flight: at least what has left, at most what is in the window.
  task automatic csr_expect_counter_bounds(logic [11:0] address, string what);
    longint unsigned low;
    longint unsigned high;
    logic [31:0] value;
    low = (address == REG_CE_COUNT) ? model.status.ce_count : model.status.ue_count;
    csr_read(address, value);
    high = (address == REG_CE_COUNT) ? model.status.ce_count : model.status.ue_count;
    foreach (window[i]) begin
      iecc_request request;
      int most;
      request = window[i];
      most = 0;
      foreach (request.outcomes[j]) begin
        iecc_expect outcome;
        int count;
        outcome = request.outcomes[j];
        count = 0;
        foreach (outcome.event_result[e]) begin
          if ((outcome.event_result[e] == CORRECTED) == (address == REG_CE_COUNT)) count++;
        end
        if (count > most) most = count;
      end
      high += longint'(most);
    end
    if (!reader_lost && (longint'(value) < low || longint'(value) > high)) begin
      fail($sformatf("%s reads %0d during traffic, outside %0d to %0d", what, value, low, high));
    end
  endtask

  // RESET VALUES
  function automatic string register_name(logic [11:0] address);
    string names [4];
    names = '{"REGION_BASE", "REGION_LIMIT", "REGION_CHECK", "REGION_MODE"};
    if (address >= REG_REGION && address < REG_REGION + 12'h100) begin
      return $sformatf("%s[%0d]", names[address[3:2]], address[7:4]);
    end
    case (address)
      REG_CTRL: return "CTRL";
      REG_STATUS: return "STATUS";
      REG_IRQ_STATUS: return "IRQ_STATUS";
      REG_IRQ_ENABLE: return "IRQ_ENABLE";
      REG_CE_COUNT: return "CE_COUNT";
      REG_UE_COUNT: return "UE_COUNT";
      REG_PROT_COUNT: return "PROT_COUNT";
      REG_CE_THRESHOLD: return "CE_THRESHOLD";
      REG_LOG_STATUS: return "LOG_STATUS";
      REG_LOG_ADDR: return "LOG_ADDR";
      REG_INFO: return "INFO";
      default: return $sformatf("register %03h", address);
    endcase
  endfunction

  // Every register reads 0 after a core reset except INFO, and the STATUS bits, which
  // follow the drain and the window.
  task automatic expect_reset_values(logic [11:0] addresses [$], string where);
    foreach (addresses[i]) begin
      logic [31:0] expected;
      logic [31:0] mask;
      expected = 32'h0;
      mask = 32'hFFFF_FFFF;
      if (addresses[i] == REG_STATUS) mask = 32'hFFFF_FFFC;
      if (addresses[i] == REG_INFO) expected = {16'h0, MAP_VERSION, 1'b0, 7'(window_depth)};
      csr_expect_value(addresses[i], expected, mask, $sformatf("%s %s", register_name(addresses[i]), where));
    end
  endtask

  function automatic void add_table_words(ref logic [11:0] addresses [$], input int first, input int last);
    for (int r = first; r <= last; r++) begin
      for (int index = 0; index < 4; index++) addresses.push_back(REG_REGION + 12'(16 * r + 4 * index));
    end
  endfunction

  // Registers other than the table, from position first to last in this list.
  task automatic expect_reset_registers(int first, int last, string where);
    logic [11:0] all [10];
    logic [11:0] addresses [$];
    all = '{REG_CTRL, REG_IRQ_STATUS, REG_STATUS, REG_IRQ_ENABLE, REG_CE_COUNT, REG_UE_COUNT, REG_PROT_COUNT,
            REG_LOG_STATUS, REG_LOG_ADDR, REG_INFO};
    for (int i = first; i <= last; i++) addresses.push_back(all[i]);
    expect_reset_values(addresses, where);
  endtask

  task automatic expect_reset_table(int first, int last, string where);
    logic [11:0] addresses [$];
    add_table_words(addresses, first, last);
    expect_reset_values(addresses, where);
  endtask

  task automatic bring_up();
    logic [31:0] info;
    logic [31:0] status;
    int rise;
    tick(8);
    core_reset_target = 1;
    lite_reset_target = 1;
    reader_next_address = REG_INFO;
    reader_start_at = 0;
    reader_start = 1;
    tick(1);
    rise = core_rise_cycle;
    wait_reader();
    info = reader_result;
    window_depth = int'(info[6:0]);
    if (window_depth < 40 || window_depth > 64 || info[31:7] != {16'h0, MAP_VERSION, 1'b0}) begin
      fail($sformatf("INFO reads %08h", info));
      if (window_depth < 1 || window_depth > 64) window_depth = 64;
    end
    model.status.window_depth = window_depth;
    $display("INFO cycle %0d: WINDOW_DEPTH %0d", cycle, window_depth);
    csr_read(REG_STATUS, status);
    if (reader_r_cycle <= rise + RESET_DRAIN_CYCLES - 1 && !status[0]) fail($sformatf("STATUS reads %08h during the drain", status));
    expect_reset_registers(0, 9, "after the first core reset");
    expect_reset_table(0, REGIONS - 1, "after the first core reset");
  endtask

  task automatic program_table(iecc_layout layout, bit enable = 1);
    for (int r = 0; r < REGIONS; r++) begin
      for (int index = 0; index < 4; index++) begin
        logic [11:0] address;
        address = REG_REGION + 12'(16 * r + 4 * index);
        if (layout.read_register(address) != model.table_now.read_register(address)) begin
          csr_write(address, layout.read_register(address));
        end
      end
    end
    if (enable) csr_write(REG_CTRL, 32'h1);
  endtask

  task automatic setup_layout(iecc_layout layout, logic [4:0] irq_enable);
    bring_up();
    model.memory.dram = layout.copy();
    program_table(layout);
    if (irq_enable != 0) csr_write(REG_IRQ_ENABLE, {27'h0, irq_enable});
  endtask

  task automatic setup_standard(logic [4:0] irq_enable);
    setup_layout(standard_layout(), irq_enable);
  endtask

  function automatic void phy_settings(bit in_order, int beat_gap, int line_gap, int data_low, int data_high, int check_low, int check_high);
    phy_in_order = in_order;
    phy_beat_gap_percent = beat_gap;
    phy_line_gap_percent = line_gap;
    data_delay_min = data_low;
    data_delay_max = data_high;
    check_delay_min = check_low;
    check_delay_max = check_high;
  endfunction

  // STIMULUS
  function automatic line_addr_t pick_line();
    int choice;
    choice = rng.below(100);
    if (choice < 24) return 26'h000_1000 + line_addr_t'(rng.below(96));
    if (choice < 48) return 26'h000_2000 + line_addr_t'(rng.below(112));
    if (choice < 54) return 26'h000_3000 + line_addr_t'(rng.below(256));
    if (choice < 66) return 26'h000_40E0 + line_addr_t'(rng.below(64));
    if (choice < 74) return 26'h3FF_FF00 + line_addr_t'(rng.below(256));
    if (choice < 82) return 26'h3FF_FE00 + line_addr_t'(rng.below(256));
    if (choice < 88) return 26'h000_6000 + line_addr_t'(rng.below(16));
    if (choice < 94) return 26'h000_5000 + line_addr_t'(rng.below(256));
    return line_addr_t'(rng.next64());
  endfunction

  function automatic line_t random_data_flips(int single_percent, int double_percent, int multi_percent);
    line_t flips;
    int choice;
    flips = '0;
    choice = rng.below(100);
    if (choice < single_percent) begin
      flips[rng.below(512)] = 1'b1;
    end else if (choice < single_percent + double_percent) begin
      int word;
      int first;
      word = rng.below(8);
      first = rng.below(64);
      flips[64*word + first] = 1'b1;
      flips[64*word + (first + 1 + rng.below(63)) % 64] = 1'b1;
    end else if (choice < single_percent + double_percent + multi_percent) begin
      int word;
      word = rng.below(8);
      repeat (rng.range(3, 5)) flips[64*word + rng.below(64)] = 1'b1;
    end
    return flips;
  endfunction

  function automatic line_t random_check_flips(int percent);
    line_t flips;
    int choice;
    flips = '0;
    if (!rng.chance(percent)) return flips;
    choice = rng.below(100);
    if (choice < 70) begin
      flips[rng.below(512)] = 1'b1;
    end else if (choice < 90) begin
      int first;
      first = rng.below(511);
      flips[first] = 1'b1;
      flips[first + 1 + rng.below((first % 8 == 7) ? 1 : 7 - first % 8)] = 1'b1;
    end else begin
      repeat (3) flips[rng.below(512)] = 1'b1;
    end
    return flips;
  endfunction

  function automatic line_t one_flip(int position);
    line_t flips;
    flips = '0;
    flips[position] = 1'b1;
    return flips;
  endfunction

  // Slot with no read in it, other than the slot that the next request takes.
  function automatic int free_data_slot();
    for (int step = 1; step < window_depth; step++) begin
      int slot;
      bit busy;
      slot = (next_slot + step) % window_depth;
      busy = 0;
      foreach (window[i]) if (window[i].slot == slot) busy = 1;
      if (presented != null && next_slot == slot) busy = 1;
      if (!busy) return slot;
    end
    return -1;
  endfunction

  function automatic void queue_stray(bit check, int slot, line_t content, bit any_free_slot = 0);
    iecc_return item;
    item = new(check, {check, 6'(slot)}, content, 0);
    item.beats = 1;
    item.any_free_slot = any_free_slot;
    stray_queue.push_back(item);
  endfunction

  // Returns once the beat is on the PHY, with the number of beats sent by then.
  task automatic send_dropped_beat(bit check, int slot, output int sent);
    queue_stray(check, slot, rng.line());
    while (stray_queue.size() > 0) tick();
    sent = beats_sent;
  endtask

  // Called in the cycle after a line's fourth beat.
  function automatic void expect_line_after_drop(int sent, string what);
    if (beats_sent != sent + 4) begin
      fail($sformatf("bench fault: %0d other beats came between the dropped beat and %s", beats_sent - sent - 4, what));
    end
  endfunction

  // Returns of fetches issued while their address is held wait until released.
  function automatic void release_check(line_addr_t address);
    hold_check.delete(int'(address));
    for (int k = 0; k < 64; k++) begin
      if (fetch_outstanding[k] != null) begin
        if (fetch_outstanding[k].address == address) fetch_outstanding[k].hold = 0;
      end
    end
  endfunction

  function automatic iecc_fetch open_fetch(longint key);
    for (int k = 0; k < 64; k++) begin
      if (fetch_outstanding[k] != null) begin
        if (fetch_outstanding[k].key == key) return fetch_outstanding[k];
      end
    end
    return null;
  endfunction

  task automatic wait_fetch(line_addr_t address);
    longint key;
    key = model.check_key(address);
    while (!fetch_count.exists(key)) tick();
  endtask

  // A miss must take the only empty check slot.
  task automatic wait_fetch_into(line_addr_t address, int slot, output iecc_fetch fetch);
    wait_fetch(address);
    fetch = open_fetch(model.check_key(address));
    if (fetch == null) begin
      stop_run($sformatf("bench fault: fetch of check line %07h returned before it was looked for", address));
      tick();
    end
    if (fetch.slot != slot) begin
      fail($sformatf("fetch of check line %07h took check slot %0d while check slot %0d was the only empty one", address, fetch.slot, slot));
    end
  endtask

  // One read on each of count check lines, held until all are accepted, so that that many
  // check slots are in use at once. Lines of a plain region are eight apart and lines of a
  // packed region fourteen apart.
  task automatic fill_directory(line_addr_t first, int spacing, int count, int reads_each, bit hold);
    iecc_request held [$];
    for (int i = 0; i < count; i++) begin
      for (int j = 0; j < reads_each; j++) begin
        iecc_request request;
        request = issue(first + line_addr_t'(spacing * i + j), random_data_flips(5, 0, 0));
        request.hold_data = 1;
        held.push_back(request);
      end
    end
    foreach (held[i]) wait_accepted(held[i]);
    tick(40);
    if (hold) return;
    foreach (held[i]) held[i].hold_data = 0;
    wait_idle();
  endtask

  // The first 64 check lines used after a core reset must all stay buffered. They are
  // then read again at other fields, and replaced by new ones a third at a time, so that
  // every slot is freed and taken again. Every read carries one flipped bit, so a read
  // paired with the wrong check line shows in its data.
  task automatic directory_capacity();
    line_addr_t lines [$];
    line_addr_t fresh [$];
    int fetches;

    for (int i = 0; i < CHECK_SLOTS / 2; i++) begin
      lines.push_back(26'h000_1000 + line_addr_t'(8 * i));
      lines.push_back(26'h000_2000 + line_addr_t'(14 * i));
    end
    for (int k = 0; k < CHECK_SLOTS; k++) begin
      if (slot_copy[k] != null) begin
        bit listed;
        listed = 0;
        foreach (lines[i]) if (protecting_line(lines[i]) == slot_copy[k].address) listed = 1;
        if (!listed) fail($sformatf("bench fault: check line %07h is in use before the capacity case", slot_copy[k].address));
      end
    end

    // FIRST USE OF 64 CHECK LINES
    foreach (lines[i]) void'(issue(lines[i] + line_addr_t'(i % 8), one_flip(rng.below(512))));
    wait_idle();
    expect_buffered(lines, "after the first use of 64 check lines");
    if (slots_in_use() != CHECK_SLOTS) fail($sformatf("%0d of %0d check slots used by %0d check lines", slots_in_use(), CHECK_SLOTS, CHECK_SLOTS));

    // SAME CHECK LINES, OTHER FIELDS
    fetches = fetch_total;
    foreach (lines[i]) void'(issue(lines[i] + line_addr_t'((i + 3) % 8), one_flip(rng.below(512))));
    wait_idle();
    if (fetch_total != fetches) fail($sformatf("%0d fetches while all 64 check lines in use were buffered", fetch_total - fetches));

    // EVERY SLOT FREED AND TAKEN AGAIN, A THIRD AT A TIME
    for (int part = 1; part <= 3; part++) begin
      int positions [$];
      fresh.delete();
      for (int i = part % 3; i < lines.size(); i += 3) begin
        wait_write(queue_invalidate(protecting_line(lines[i])));
        positions.push_back(i);
        fresh.push_back((i % 2 == 0) ? 26'h000_1000 + line_addr_t'(8 * (CHECK_SLOTS / 2 + i / 2))
                                     : 26'h000_2000 + line_addr_t'(14 * (CHECK_SLOTS / 2 + i / 2)));
      end
      tick(SLOT_MARGIN + 4);
      fetches = fetch_total;
      foreach (fresh[n]) void'(issue(fresh[n] + line_addr_t'(n % 8), one_flip(rng.below(512))));
      wait_idle();
      if (fetch_total != fetches + fresh.size()) begin
        fail($sformatf("%0d fetches for %0d new check lines", fetch_total - fetches, fresh.size()));
      end
      foreach (positions[n]) lines[positions[n]] = fresh[n];
      expect_buffered(lines, $sformatf("after replacing part %0d", part));
    end

    // WHOLE SET AGAIN
    fetches = fetch_total;
    foreach (lines[i]) void'(issue(lines[i] + line_addr_t'((i + 5) % 8), one_flip(rng.below(512))));
    wait_idle();
    if (fetch_total != fetches) fail($sformatf("%0d fetches while all 64 check lines in use were buffered after the replacement", fetch_total - fetches));

    // EVERY CHECK LINE INVALIDATED AND READ AGAIN
    // The new copy has one check bit flipped in the field that is read, so a read that
    // keeps the old copy shows a different outcome.
    foreach (lines[i]) begin
      int field;
      field = (i + 2) % 8;
      if (i % 2 == 0) wait_write(queue_invalidate(protecting_line(lines[i]), one_flip(64 * field + rng.below(64))));
      else wait_write(queue_invalidate(protecting_line(lines[i]), one_flip(36 * field + rng.below(36))));
    end
    fetches = fetch_total;
    foreach (lines[i]) void'(issue(lines[i] + line_addr_t'((i + 2) % 8), one_flip(rng.below(512))));
    wait_idle();
    if (fetch_total != fetches + lines.size()) begin
      fail($sformatf("%0d fetches for %0d invalidated check lines read again", fetch_total - fetches, lines.size()));
    end
    check_quiet_registers("64 check lines");
    clear_events();
  endtask

  task automatic expect_buffered(line_addr_t lines [$], string where);
    foreach (lines[i]) begin
      line_addr_t check_line;
      check_line = protecting_line(lines[i]);
      if (buffered_slot(model.check_key(check_line)) < 0) fail($sformatf("check line %07h not buffered %s", check_line, where));
    end
  endtask

  // Laps of WINDOW_DEPTH reads, so that each read takes the window slot of the read one
  // lap earlier, which was in another mode, check line or field. Every line returns its
  // four data beats in the four cycles after its acceptance and finds its check line
  // buffered, so it can retire as early as the rules allow.
  task automatic window_reuse();
    line_addr_t lap_base [7];
    int lap_kind [7];
    iecc_request quick [$];

    lap_base = '{26'h000_3000, 26'h000_1000, 26'h000_2005, 26'h000_4013, 26'h000_5000, 26'h000_1028, 26'h000_4013};
    lap_kind = '{2, 1, 1, 2, 2, 1, 1};

    // WARM THE CHECK LINES
    phy_settings(0, 0, 0, 1, 12, 1, 12);
    foreach (lap_base[lap]) begin
      for (int i = 0; i < window_depth; i++) begin
        line_addr_t line;
        line = lap_base[lap] + line_addr_t'(i);
        if (model.memory.dram.protecting_check_line(line) >= 0) void'(issue(line));
      end
    end
    wait_idle();
    foreach (lap_base[lap]) begin
      for (int i = 0; i < window_depth; i++) begin
        line_addr_t line;
        line = lap_base[lap] + line_addr_t'(i);
        if (model.memory.dram.protecting_check_line(line) < 0) continue;
        if (buffered_slot(model.check_key(protecting_line(line))) < 0) begin
          fail($sformatf("check line %07h not buffered before the fast laps", protecting_line(line)));
        end
      end
    end

    // LAPS
    // Kind 1 carries one flipped bit, kind 2 two bits in one word.
    phy_settings(1, 0, 0, 0, 0, 0, 0);
    foreach (lap_base[lap]) begin
      for (int i = 0; i < window_depth; i++) begin
        iecc_request request;
        line_t flips;
        int word;
        word = rng.below(8);
        flips = one_flip(64 * word + rng.below(32));
        if (lap_kind[lap] == 2) flips |= one_flip(64 * word + 32 + rng.below(32));
        request = issue(lap_base[lap] + line_addr_t'(i), flips);
        wait_accepted(request);
        quick.push_back(request);
        while (cycle < request.accept_cycle + 3) tick();
      end
    end
    wait_idle();
    foreach (quick[i]) begin
      if (quick[i].data_done_cycle != quick[i].accept_cycle + 4) begin
        fail($sformatf("bench fault: fourth data beat of %s in cycle %0d", describe(quick[i]), quick[i].data_done_cycle));
        break;
      end
    end
    check_quiet_registers("window slots reused across modes");
    clear_events();
  endtask

  // The last window slot is loaded into the head while the read behind it, in slot 0, is
  // still passing the directory, at each spacing of the two acceptances from 1 to 8 cycles.
  // Slots 0 and 1 held reads of other check lines one lap earlier, so a read that is paired
  // with the check slot of the earlier read shows in its data. Lap 0 only sets up slots 0 and 1.
  task automatic window_wrap();
    line_addr_t filler;
    line_addr_t first_of [2];
    filler = 26'h000_1000;
    first_of = '{26'h000_1010, 26'h000_1028};

    // WARM THE CHECK LINES
    phy_settings(1, 0, 0, 0, 0, 0, 0);
    void'(issue(filler));
    for (int set = 0; set < 2; set++) begin
      for (int n = 0; n < 3; n++) void'(issue(first_of[set] + line_addr_t'(8 * n)));
    end
    wait_idle();

    // LAPS
    for (int lap = 0; lap <= 8; lap++) begin
      iecc_request last_slot;
      iecc_request wrapped [$];
      line_addr_t first;
      int gap;
      int fillers;
      gap = (lap == 0) ? 12 : lap;
      first = first_of[lap % 2];
      fillers = (window_depth - 1 - next_slot + window_depth) % window_depth;
      for (int i = 0; i < fillers; i++) void'(issue(filler + line_addr_t'(i % 8), one_flip(rng.below(512))));
      wait_idle();
      last_slot = issue(first + line_addr_t'(lap % 8), one_flip(rng.below(512)));
      wait_accepted(last_slot);
      while (cycle < last_slot.accept_cycle + gap - 1) tick();
      for (int n = 1; n < 3; n++) wrapped.push_back(issue(first + line_addr_t'(8 * n + lap % 8), one_flip(rng.below(512))));
      wait_idle();
      if (last_slot.slot != window_depth - 1 || wrapped[0].slot != 0 || wrapped[0].accept_cycle != last_slot.accept_cycle + gap) begin
        fail($sformatf("bench fault: wrap lap %0d has slots %0d and %0d accepted in cycles %0d and %0d",
                        lap, last_slot.slot, wrapped[0].slot, last_slot.accept_cycle, wrapped[0].accept_cycle));
      end
    end
    check_quiet_registers("window wrap");
    clear_events();
  endtask

  // Each check line comes back after its data line, with its four beats back to back, and
  // the first R beat must follow K + 2 by the five retire stages (case P3). The first 64
  // check lines after a core reset each take an empty check slot, so every slot is used once.
  task automatic check_line_last();
    int packed_field [3];
    bit used [CHECK_SLOTS];
    packed_field = '{3, 7, 10};
    phy_settings(1, 0, 0, 0, 0, 12, 12);
    for (int i = 0; i < CHECK_SLOTS; i++) begin
      line_addr_t line;
      line_addr_t check_line;
      iecc_request request;
      iecc_fetch fetch;
      if (i % 2 == 0) line = 26'h000_1000 + line_addr_t'(8 * (i / 2) + (i / 2) % 8);
      else line = 26'h000_2000 + line_addr_t'(14 * (i / 2) + packed_field[(i / 2) % 3]);
      check_line = protecting_line(line);
      line_using[int'(check_line)] = line;
      request = issue(line);
      wait_fetch(check_line);
      fetch = open_fetch(model.check_key(check_line));
      wait_idle();
      if (fetch == null) begin
        fail($sformatf("P3: fetch of %07h for %s not seen", check_line, describe(request)));
        continue;
      end
      if (used[fetch.slot]) fail($sformatf("P3: check slot %0d taken twice by the first %0d check lines after the reset", fetch.slot, i + 1));
      used[fetch.slot] = 1;
      if (fetch.fourth_cycle + 2 <= request.accept_cycle + 8 || fetch.fourth_cycle <= request.data_done_cycle) begin
        fail($sformatf("bench fault: P3 check line of %s is not last (fourth check beat in cycle %0d)", describe(request), fetch.fourth_cycle));
      end else if (request.first_r_cycle != fetch.fourth_cycle + 2 + RETIRE_STAGES) begin
        fail($sformatf("P3: first R beat of %s in cycle %0d, fourth check beat in cycle %0d, so expected in cycle %0d",
                        describe(request), request.first_r_cycle, fetch.fourth_cycle, fetch.fourth_cycle + 2 + RETIRE_STAGES));
      end
    end
    check_quiet_registers("P3");
  endtask

  // Each check slot in turn holds a copy that an invalidation makes stale while an earlier
  // read still holds it. A read accepted after the invalidation must fetch the line again.
  // The write changes the data and its check bits, so a read that shared the stale copy
  // would also fail on its data. Each new copy takes the slot freed in the step before, so
  // the slots not yet visited keep their copies.
  task automatic stale_copy_per_slot();
    bit visited [CHECK_SLOTS];
    int count;
    phy_settings(1, 0, 0, 1, 4, 1, 4);
    for (int step = 0; step < CHECK_SLOTS + 8; step++) begin
      int k;
      line_addr_t check_line;
      iecc_request holder;
      iecc_request later;
      longint fresh_key;
      k = -1;
      for (int j = 0; j < CHECK_SLOTS; j++) begin
        if (k >= 0 || visited[j] || !copy_valid(j) || fetch_outstanding[j] != null) continue;
        if (line_using.exists(int'(slot_copy[j].address))) k = j;
      end
      if (k < 0) break;
      check_line = slot_copy[k].address;
      holder = issue(line_using[int'(check_line)], one_flip(rng.below(512)));
      holder.hold_data = 1;
      wait_accepted(holder);
      wait_write(queue_write(line_using[int'(check_line)]));
      fresh_key = model.check_key(check_line);
      later = issue(line_using[int'(check_line)], one_flip(rng.below(512)));
      wait_accepted(later);
      while (!fetch_count.exists(fresh_key) && cycle < later.accept_cycle + 100) tick();
      if (!fetch_count.exists(fresh_key)) begin
        fail($sformatf("no new fetch of %07h for %s, accepted after the invalidation while check slot %0d held the old copy",
                        check_line, describe(later), k));
      end else if (slot_copy[k].key == fresh_key) begin
        fail($sformatf("new fetch of %07h into check slot %0d, whose old copy is still held by %s", check_line, k, describe(holder)));
      end
      holder.hold_data = 0;
      wait_idle();
      visited[k] = 1;
    end
    count = 0;
    foreach (visited[k]) count += visited[k];
    if (count != CHECK_SLOTS) fail($sformatf("bench fault: a stale copy was held in only %0d of %0d check slots", count, CHECK_SLOTS));
    check_quiet_registers("stale copy in every check slot");
  endtask

  // READS OF THE SLOT AND TEST-MODE CASES
  function automatic iecc_request queue_read(line_addr_t line, line_t flips);
    iecc_request request;
    logic [7:0] request_id;
    request_id = 8'(rng.below(256));
    request = new(request_id, line_address(line), flips);
    front_queue.push_back(request);
    return request;
  endfunction

  // STALE COPIES RELEASED ONE HOLDER AT A TIME
  // Each check slot in turn holds a copy that three reads hold when an invalidation makes it
  // stale. The holders leave one at a time, and while any is left a new read of the line must
  // fetch it into another slot. Once the last has left, the slot is empty again, so a miss on
  // a check line not yet used must take it when no other slot is empty.
  task automatic stale_copy_released_in_steps();
    bit visited [CHECK_SLOTS];
    int count;
    int fresh_next;

    phy_settings(1, 0, 0, 1, 4, 1, 4);
    fresh_next = 0;
    for (int step = 0; step < CHECK_SLOTS + 8; step++) begin
      int k;
      bit other_empty;
      line_addr_t check_line;
      line_addr_t data_line;
      line_addr_t fresh_line;
      longint fresh_key;
      iecc_request holders [$];
      iecc_request later;
      iecc_request newcomer;
      iecc_fetch fetch;

      k = -1;
      for (int j = 0; j < CHECK_SLOTS; j++) begin
        if (k >= 0 || visited[j] || !copy_valid(j) || fetch_outstanding[j] != null) continue;
        if (line_using.exists(int'(slot_copy[j].address))) k = j;
      end
      if (k < 0) break;
      check_line = slot_copy[k].address;
      data_line = line_using[int'(check_line)];

      // THREE HOLDERS, THEN THE INVALIDATION
      for (int h = 0; h < 3; h++) begin
        holders.push_back(queue_read(data_line, one_flip(rng.below(512))));
        holders[h].hold_data = 1;
      end
      foreach (holders[h]) wait_accepted(holders[h]);
      wait_write(queue_write(data_line));
      fresh_key = model.check_key(check_line);

      // FIRST HOLDER LEAVES, THEN A READ THAT NEEDS A NEW COPY
      holders[0].hold_data = 0;
      while (!first_cycle_of.exists(holders[0].number)) tick();
      tick(4);
      later = queue_read(data_line, one_flip(rng.below(512)));
      wait_accepted(later);
      while (!fetch_count.exists(fresh_key) && cycle < later.accept_cycle + 100) tick();
      if (!fetch_count.exists(fresh_key)) begin
        fail($sformatf("no new fetch of %07h for %s while two reads still held the stale copy in check slot %0d",
                        check_line, describe(later), k));
      end else if (slot_copy[k].key == fresh_key) begin
        fail($sformatf("new fetch of %07h into check slot %0d, whose stale copy two reads still hold", check_line, k));
      end

      // REMAINING HOLDERS LEAVE
      for (int h = 1; h < 3; h++) begin
        holders[h].hold_data = 0;
        while (!first_cycle_of.exists(holders[h].number)) tick();
        tick(4);
      end
      wait_idle();
      tick(SLOT_MARGIN);

      // A MISS ON A CHECK LINE NOT YET USED
      other_empty = 0;
      for (int j = 0; j < CHECK_SLOTS; j++) begin
        if (j != k && slot_known_empty(j)) other_empty = 1;
      end
      fresh_line = 26'h000_1100 + line_addr_t'(8 * fresh_next + fresh_next % 8);
      fresh_next++;
      newcomer = queue_read(fresh_line, one_flip(rng.below(512)));
      wait_fetch(protecting_line(fresh_line));
      fetch = open_fetch(model.check_key(protecting_line(fresh_line)));
      if (fetch == null) begin
        fail($sformatf("fetch of %07h for %s not seen", protecting_line(fresh_line), describe(newcomer)));
      end else if (!other_empty && fetch.slot != k) begin
        fail($sformatf("miss on %07h took check slot %0d while check slot %0d, left by its last holder, was the only empty slot",
                        protecting_line(fresh_line), fetch.slot, k));
      end
      wait_idle();
      visited[k] = 1;
    end
    count = 0;
    foreach (visited[k]) count += visited[k];
    if (count != CHECK_SLOTS) fail($sformatf("bench fault: a stale copy was released in steps in only %0d of %0d check slots", count, CHECK_SLOTS));
    check_quiet_registers("stale copies released in steps");
  endtask

  // CORE RESET IN TEST MODE
  // With test_mode high and scan_en low, as in the capture cycles of a scan test, the core
  // reset comes straight from core_rst_n. Stale copies are held when it comes, and the block
  // must come back as from a functional reset: every register cleared and no copy left, so
  // the first reads of those check lines fetch them again, once each.
  task automatic test_mode_core_reset();
    line_addr_t lines [$];
    iecc_request holders [$];
    int rise;

    phy_settings(1, 0, 0, 1, 4, 1, 4);
    for (int i = 0; i < 8; i++) lines.push_back(26'h000_1000 + line_addr_t'(8 * i));
    foreach (lines[i]) begin
      holders.push_back(queue_read(lines[i] + 3, one_flip(rng.below(512))));
      holders[i].hold_data = 1;
    end
    foreach (holders[i]) wait_accepted(holders[i]);
    foreach (lines[i]) wait_write(queue_write(lines[i]));

    // RESET
    front_pause = 1;
    front_queue.delete();
    test_mode = 1'b1;
    core_reset_target = 0;
    core_reset_pulse(1);
    rise = core_rise_cycle;

    // The control port is left alone for eight cycles, because the cycles in which it refuses
    // transfers are stated for the synchronized reset, and test mode ends them two cycles sooner.
    tick(8);
    expect_reset_registers(0, 9, "after a core reset in test mode");
    expect_reset_table(0, REGIONS - 1, "after a core reset in test mode");
    program_table(standard_layout());
    csr_write(REG_IRQ_ENABLE, 32'h1F);
    while (cycle < rise + RESET_DRAIN_CYCLES + 12) tick();
    csr_expect_value(REG_STATUS, 32'h0, 32'h1, "STATUS.DRAINING after a drain in test mode");
    wait_idle();

    // READS OF THE CHECK LINES THAT WERE STALE
    foreach (lines[i]) void'(queue_read(lines[i] + 5, one_flip(rng.below(512))));
    wait_idle();
    foreach (lines[i]) begin
      longint key;
      key = model.check_key(protecting_line(lines[i]));
      if (!fetch_count.exists(key)) fail($sformatf("check line %07h not fetched after a core reset in test mode", protecting_line(lines[i])));
      else if (fetch_count[key] != 1) fail($sformatf("check line %07h fetched %0d times after a core reset in test mode", protecting_line(lines[i]), fetch_count[key]));
    end
    test_mode = 1'b0;
    check_quiet_registers("after a core reset in test mode");
  endtask

  // TESTS
  task automatic test_workload();
    int first;
    int count;
    int start;
    real per_line;

    setup_standard(5'h1F);
    phy_settings(1, 0, 0, 6, 6, 6, 6);
    fetch_ready_percent = 100;
    rready_percent = 100;
    front_gap_percent = 0;

    // WARM THE CHECK LINES
    for (int i = 0; i < 64; i++) void'(issue(26'h000_1000 + line_addr_t'(i), '0, i));
    for (int i = 0; i < 56; i++) void'(issue(26'h000_2000 + line_addr_t'(i), '0, 64 + i));
    wait_idle();

    $display("DEBUG after warm: retired %0d queue %0d window %0d", retired_count, front_queue.size(), window.size());
    // SUSTAINED STREAM
    first = request_number;
    count = 640;
    for (int i = 0; i < count; i++) begin
      line_addr_t line;
      line_t flips;
      if (i % 2 == 0) line = 26'h000_1000 + line_addr_t'(rng.below(64));
      else line = 26'h000_2000 + line_addr_t'(rng.below(56));
      flips = '0;
      if (rng.chance(2)) flips = one_flip(rng.below(512));
      void'(issue(line, flips, i % 256));
    end
    wait_idle();

    $display("DEBUG after stream: retired %0d queue %0d window %0d first %0d", retired_count, front_queue.size(), window.size(), first);
    start = first + 64;
    if (first_cycle_of.exists(start) && first_cycle_of.exists(first + count - 1)) begin
      per_line = real'(first_cycle_of[first + count - 1] - first_cycle_of[start]) / real'(first + count - 1 - start);
      $display("FIGURE cycles_per_line %0.2f", per_line);
    end else begin
      fail("workload stream did not complete");
    end
    $display("FIGURE retire_latency %0d", max_latency);
    check_quiet_registers("workload end");
  endtask

  task automatic test_random();
    line_addr_t recent [$];
    iecc_layout layout;
    int total;

    layout = random_layout();
    bring_up();
    model.memory.dram = layout.copy();
    program_table(layout);
    csr_write(REG_IRQ_ENABLE, 32'h1F);
    for (int r = 0; r < REGIONS; r++) begin
      if (layout.base[r] != 0 || layout.limit[r] != 0) begin
        $display("INFO region %0d: lines %07h to %07h, check lines from %07h, mode %0d", r, layout.base[r], layout.limit[r], layout.check[r], layout.mode[r]);
      end
    end
    if (seed % 2 == 1) begin
      phy_settings(0, 0, 0, 1, 150, 1, 80);
      fetch_ready_percent = 100;
      rready_percent = 90;
      front_gap_percent = 5;
    end else begin
      phy_settings(0, 20, 10, 1, 220, 1, 120);
      fetch_ready_percent = 55;
      rready_percent = 70;
      front_gap_percent = 10;
    end

    total = 2400;
    for (int i = 0; i < total; i++) begin
      line_addr_t line;
      while (front_queue.size() >= 4) tick();
      line = pick_line_in(layout);
      if (recent.size() > 0) begin
        if (rng.chance(30)) line = recent[rng.below(recent.size())];
      end
      void'(issue(line, random_data_flips(8, 5, 2)));
      recent.push_back(line);
      if (recent.size() > 24) void'(recent.pop_front());
      if (rng.chance(6)) void'(queue_write(recent[rng.below(recent.size())], random_check_flips(40)));
      if (rng.chance(3)) void'(queue_invalidate(protecting_line(recent[rng.below(recent.size())]), random_check_flips(60)));
      if (i == total / 3) begin
        rready_hold_low = 1;
        tick(120);
        rready_hold_low = 0;
      end
      if (i % 450 == 449) begin
        csr_expect_counter_bounds(REG_CE_COUNT, "CE_COUNT");
        csr_expect_counter_bounds(REG_UE_COUNT, "UE_COUNT");
      end
    end
    wait_idle();
    check_quiet_registers("random end");
  endtask

  task automatic test_errors();
    line_t flips;
    line_addr_t check_line;
    int straddle_field [3];
    int straddle_group [3];

    setup_standard(5'h03);
    phy_settings(0, 0, 0, 1, 12, 1, 12);
    fetch_ready_percent = 100;
    rready_percent = 100;
    front_gap_percent = 0;

    // PLAIN DATA ERRORS
    for (int j = 0; j < 8; j++) begin
      void'(issue(26'h000_1010 + line_addr_t'(j), one_flip(64 * j + rng.below(64))));
      wait_idle();
      check_quiet_registers($sformatf("plain single error in word %0d", j));
      clear_events();
    end
    for (int b = 0; b < 4; b++) begin
      flips = one_flip(128 * b + rng.below(64)) | one_flip(128 * b + 64 + rng.below(64));
      void'(issue(26'h000_1018 + line_addr_t'(b), flips));
    end
    wait_idle();
    check_quiet_registers("plain errors on both words of a beat");
    clear_events();
    for (int b = 0; b < 4; b++) begin
      flips = one_flip(128 * b + 3) | one_flip(128 * b + 40) | one_flip(128 * b + 64 + rng.below(64));
      void'(issue(26'h000_101C + line_addr_t'(b), flips));
    end
    flips = '0;
    for (int j = 0; j < 8; j++) flips[64 * j + rng.below(64)] = 1'b1;
    void'(issue(26'h000_1020, flips));
    void'(issue(26'h000_1021, one_flip(5) | one_flip(6) | one_flip(9)));
    void'(issue(26'h000_1022, one_flip(200) | one_flip(201) | one_flip(202) | one_flip(203)));
    wait_idle();
    check_quiet_registers("plain double and multiple errors");
    clear_events();

    // PLAIN CHECK-BIT ERRORS
    check_line = 26'h010_0005;
    for (int i = 0; i < 8; i++) begin
      flips = '0;
      for (int f = 0; f < 8; f++) flips[64 * f + 8 * ((f + i) % 8) + i] = 1'b1;
      wait_write(queue_invalidate(check_line, flips));
      for (int f = 0; f < 8; f++) void'(issue(26'h000_1028 + line_addr_t'(f)));
      wait_idle();
      check_quiet_registers($sformatf("plain check bit %0d", i));
      clear_events();
    end
    flips = '0;
    flips[64 * 2 + 8 * 5 + 1] = 1'b1;
    flips[64 * 2 + 8 * 5 + 4] = 1'b1;
    flips[64 * 6 + 8 * 0 + 7] = 1'b1;
    flips[64 * 6 + 8 * 0 + 2] = 1'b1;
    wait_write(queue_invalidate(check_line, flips));
    for (int f = 0; f < 8; f++) void'(issue(26'h000_1028 + line_addr_t'(f)));
    wait_idle();
    check_quiet_registers("plain double check-bit errors");
    clear_events();
    wait_write(queue_invalidate(check_line, '0));

    // PACKED DATA ERRORS
    for (int b = 0; b < 4; b++) void'(issue(26'h000_2010 + line_addr_t'(b), one_flip(128 * b + rng.below(128))));
    wait_idle();
    check_quiet_registers("packed single data errors");
    clear_events();
    for (int b = 0; b < 4; b++) void'(issue(26'h000_2014 + line_addr_t'(b), one_flip(128 * b + 7) | one_flip(128 * b + 100)));
    void'(issue(26'h000_2018, one_flip(1) | one_flip(2) | one_flip(4)));
    void'(issue(26'h000_2019, one_flip(130) | one_flip(260) | one_flip(390) | one_flip(500)));
    wait_idle();
    check_quiet_registers("packed double and multiple errors");
    clear_events();

    // PACKED CHECK-BIT ERRORS, EVERY FIELD
    // Fields 3, 7 and 10 cross a check-line beat; group 2, 0 and 2 of them is the one that crosses.
    check_line = 26'h010_0200;
    straddle_field = '{3, 7, 10};
    straddle_group = '{2, 0, 2};
    for (int e = 0; e < 9; e++) begin
      flips = '0;
      for (int f = 0; f < 14; f++) flips[36 * f + 9 * ((f + e) % 4) + e] = 1'b1;
      wait_write(queue_invalidate(check_line, flips));
      for (int f = 0; f < 14; f++) void'(issue(26'h000_2000 + line_addr_t'(f)));
      wait_idle();
      check_quiet_registers($sformatf("packed check bit %0d, rotating groups", e));
      clear_events();
    end
    for (int e = 0; e < 9; e++) begin
      flips = '0;
      for (int s = 0; s < 3; s++) flips[36 * straddle_field[s] + 9 * straddle_group[s] + e] = 1'b1;
      wait_write(queue_invalidate(check_line, flips));
      for (int s = 0; s < 3; s++) void'(issue(26'h000_2000 + line_addr_t'(straddle_field[s]), one_flip(rng.below(512))));
      for (int s = 0; s < 3; s++) void'(issue(26'h000_2000 + line_addr_t'(straddle_field[s])));
      wait_idle();
      check_quiet_registers($sformatf("straddling check groups, bit %0d", e));
      clear_events();
    end
    flips = '0;
    for (int s = 0; s < 3; s++) begin
      flips[36 * straddle_field[s] + 9 * straddle_group[s] + 1] = 1'b1;
      flips[36 * straddle_field[s] + 9 * straddle_group[s] + 7] = 1'b1;
    end
    wait_write(queue_invalidate(check_line, flips));
    for (int s = 0; s < 3; s++) void'(issue(26'h000_2000 + line_addr_t'(straddle_field[s])));
    wait_idle();
    check_quiet_registers("straddling check groups, double errors");
    clear_events();
    wait_write(queue_invalidate(check_line, '0));

    // CLEAN PACKED STREAM OVER A WHOLE CHECK LINE
    phy_settings(1, 0, 0, 1, 1, 1, 1);
    wait_write(queue_invalidate(26'h010_0208, '0));
    for (int f = 0; f < 14; f++) void'(issue(26'h000_2070 + line_addr_t'(f)));
    wait_idle();
    check_quiet_registers("clean packed stream");
    for (int f = 0; f < 14; f++) void'(issue(26'h000_2070 + line_addr_t'(f), one_flip(36 * f % 512)));
    wait_idle();
    check_quiet_registers("packed stream with one error a line");
    clear_events();

    // ERRORS ON CONSECUTIVE BEATS AT BOTH PHASES OF lite_clk_en
    for (int shift = 0; shift < 2; shift++) begin
      tick(shift + 1);
      for (int k = 0; k < 4; k++) begin
        flips = '0;
        for (int j = 0; j < 8; j++) flips[64 * j + rng.below(64)] = 1'b1;
        void'(issue(26'h000_1040 + line_addr_t'(k + 4 * shift), flips));
      end
      for (int k = 0; k < 4; k++) begin
        flips = '0;
        for (int b = 0; b < 4; b++) flips[128 * b + rng.below(128)] = 1'b1;
        void'(issue(26'h000_2040 + line_addr_t'(k + 4 * shift), flips));
      end
      for (int k = 0; k < 2; k++) begin
        flips = '0;
        for (int b = 0; b < 4; b++) flips[128 * b + 10 +: 2] = 2'b11;
        void'(issue(26'h000_2050 + line_addr_t'(k + 2 * shift), flips));
      end
      wait_idle();
      check_quiet_registers($sformatf("consecutive error beats, shift %0d", shift));
      clear_events();
    end

    // EARLIEST RETIRE, ALONE IN THE WINDOW, WITH DATA IN THE CYCLE AFTER ACCEPTANCE
    phy_settings(1, 0, 0, 0, 0, 0, 0);
    begin
      line_addr_t alone [6];
      alone = '{26'h000_1048, 26'h000_2048, 26'h000_3048, 26'h000_5048, 26'h000_40FF, 26'h000_4100};
      foreach (alone[i]) begin
        void'(issue(alone[i]));
        wait_idle();
        void'(issue(alone[i], one_flip(rng.below(512))));
        wait_idle();
      end
      foreach (alone[i]) void'(issue(alone[i], one_flip(rng.below(512))));
      wait_idle();
    end
    check_quiet_registers("earliest retire");
    clear_events();

    // WINDOW SLOTS REUSED ACROSS MODES, DATA RIGHT AFTER ACCEPTANCE
    window_reuse();
    window_wrap();

    // UNPROTECTED AND UNMAPPED LINES PASS ERRORS THROUGH
    void'(issue(26'h000_3010, one_flip(77) | one_flip(78)));
    void'(issue(26'h000_5010, one_flip(300)));
    void'(issue(26'h000_600E, one_flip(1)));
    wait_idle();
    check_quiet_registers("unprotected and unmapped lines");
  endtask

  task automatic test_backpressure();
    setup_standard(5'h00);
    phy_settings(0, 10, 10, 1, 60, 1, 40);
    fetch_ready_percent = 80;
    front_gap_percent = 0;

    // R CHANNEL HELD LOW WHILE THE WINDOW FILLS
    rready_hold_low = 1;
    for (int i = 0; i < 150; i++) void'(issue(pick_line(), random_data_flips(5, 3, 0)));
    tick(500);
    rready_hold_low = 0;
    rready_percent = 100;
    wait_idle();

    // RANDOM AND PERIODIC READY
    rready_percent = 30;
    for (int i = 0; i < 200; i++) void'(issue(pick_line(), random_data_flips(5, 3, 0)));
    wait_idle();
    rready_toggle = 1;
    for (int i = 0; i < 150; i++) void'(issue(pick_line(), random_data_flips(5, 3, 0)));
    wait_idle();
    rready_toggle = 0;
    rready_percent = 85;
    phy_settings(1, 0, 0, 1, 1, 1, 4);
    for (int i = 0; i < 200; i++) begin
      void'(issue(26'h000_1000 + line_addr_t'(rng.below(64)), random_data_flips(5, 3, 0)));
      if (i % 40 == 20) begin
        while (front_queue.size() > 8) tick();
        rready_hold_low = 1;
        tick(rng.range(8, 60));
        rready_hold_low = 0;
      end
    end
    wait_idle();
    check_quiet_registers("backpressure end");
  endtask

  task automatic test_invalidate();
    line_addr_t lines [4];
    line_addr_t hot [$];

    setup_standard(5'h00);
    phy_settings(0, 0, 0, 1, 20, 1, 20);
    fetch_ready_percent = 100;
    rready_percent = 100;
    front_gap_percent = 0;
    lines = '{26'h000_1030, 26'h000_2030, 26'h3FF_FF80, 26'h000_4100};

    // EVERY CHECK SLOT AFTER THE RESET
    directory_capacity();

    // READ, WRITE, READ ON ONE LINE WITH THE FETCH STALLED
    foreach (lines[n]) begin
      iecc_request first;
      iecc_request second;
      iecc_write update;
      wait_write(queue_invalidate(protecting_line(lines[n])));
      fetch_hold = 1;
      first = issue(lines[n], one_flip(rng.below(512)));
      wait_accepted(first);
      update = queue_write(lines[n], random_check_flips(30));
      second = issue(lines[n], one_flip(rng.below(512)));
      void'(issue(lines[n] + 1));
      tick(40);
      if (update.done_cycle >= 0) fail($sformatf("invalidation of %07h accepted while the fetch of an earlier read was held", update.check_address));
      fetch_hold = 0;
      wait_idle();
    end

    // INVALIDATION WHILE THE FETCH IS PENDING
    foreach (lines[n]) begin
      iecc_request first;
      line_addr_t check_line;
      longint fresh_key;
      check_line = protecting_line(lines[n]);
      wait_write(queue_invalidate(check_line));
      hold_check[int'(check_line)] = 1;
      first = issue(lines[n]);
      wait_fetch(check_line);
      wait_write(queue_write(lines[n], '0));
      fresh_key = model.check_key(check_line);
      void'(issue(lines[n]));
      void'(issue(lines[n] + 1));
      void'(issue(lines[n]));
      tick(30);
      if (!fetch_count.exists(fresh_key)) fail($sformatf("no new fetch of %07h for reads accepted after its invalidation", check_line));
      release_check(check_line);
      wait_idle();
    end

    // EVERY CHECK SLOT IN USE, THEN EVERY SLOT RECLAIMED
    fill_directory(26'h000_1000, 8, window_depth, 1, 0);
    fill_directory(26'h000_1200, 8, window_depth, 1, 0);
    fill_directory(26'h000_2000, 14, window_depth, 1, 0);
    fill_directory(26'h000_1000, 8, window_depth / 2, 2, 0);
    fill_directory(26'h000_2000 + 26'd14 * 26'(window_depth), 14, window_depth / 4, 4, 0);

    // READS AND WRITES ON A FEW LINES WITH FETCHES STALLED AT RANDOM
    check_quiet_registers("directed invalidations");
    fetch_ready_percent = 40;
    phy_settings(0, 10, 5, 1, 80, 1, 60);
    hot = '{26'h000_1030, 26'h000_1031, 26'h000_2030, 26'h000_2031, 26'h3FF_FF80, 26'h000_4100, 26'h000_40FF, 26'h000_3005};
    for (int i = 0; i < 600; i++) begin
      line_addr_t line;
      while (front_queue.size() >= 3) tick();
      line = hot[rng.below(hot.size())];
      void'(issue(line, random_data_flips(5, 2, 0)));
      if (rng.chance(15)) void'(queue_write(hot[rng.below(hot.size())], random_check_flips(30)));
      if (rng.chance(5)) void'(queue_invalidate(protecting_line(hot[rng.below(hot.size())]), random_check_flips(30)));
      if (rng.chance(2)) begin
        fetch_hold = 1;
        tick(rng.range(5, 40));
        fetch_hold = 0;
      end
    end
    wait_idle();
    check_quiet_registers("invalidate end");
  endtask

  task automatic test_registers();
    logic [11:0] empty_addresses [8];
    iecc_request held;
    int slot;

    bring_up();

    // RESET VALUES
    csr_expect(REG_CTRL, "CTRL after reset");
    csr_expect(REG_IRQ_STATUS, "IRQ_STATUS after reset");
    csr_expect(REG_IRQ_ENABLE, "IRQ_ENABLE after reset");
    csr_expect(REG_CE_COUNT, "CE_COUNT after reset");
    csr_expect(REG_UE_COUNT, "UE_COUNT after reset");
    csr_expect(REG_PROT_COUNT, "PROT_COUNT after reset");
    csr_expect(REG_LOG_STATUS, "LOG_STATUS after reset");
    csr_expect(REG_LOG_ADDR, "LOG_ADDR after reset");
    csr_expect(REG_INFO, "INFO");
    for (int r = 0; r < REGIONS; r += 5) begin
      for (int index = 0; index < 4; index++) csr_expect(REG_REGION + 12'(16 * r + 4 * index), $sformatf("region %0d register %0d after reset", r, index));
    end

    // READ AND WRITE OF EVERY TABLE REGISTER
    for (int r = 0; r < REGIONS; r++) begin
      for (int index = 0; index < 4; index++) begin
        logic [11:0] address;
        address = REG_REGION + 12'(16 * r + 4 * index);
        csr_write(address, 32'hFFFF_FFFF);
        csr_expect(address, $sformatf("region %0d register %0d after all ones", r, index));
        csr_write(address, 32'(rng.next64()));
        csr_expect(address, $sformatf("region %0d register %0d after a random write", r, index));
      end
    end
    csr_write(REG_REGION + 12'h030, 32'h0123_4567, 4'b0101);
    csr_expect(REG_REGION + 12'h030, "REGION_BASE[3] after a partial write");
    csr_write(REG_REGION + 12'h034, 32'hFEDC_BA98, 4'b1010);
    csr_expect(REG_REGION + 12'h034, "REGION_LIMIT[3] after a partial write");
    csr_write(REG_REGION + 12'h00D, 32'h2);
    csr_expect(REG_REGION + 12'h00C, "REGION_MODE[0] written with address bits 1:0 set");
    csr_write(REG_CTRL, 32'hFFFF_FFFE);
    csr_expect(REG_CTRL, "CTRL with bit 0 clear");
    csr_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    csr_expect(REG_IRQ_ENABLE, "IRQ_ENABLE all ones");
    csr_write(REG_IRQ_ENABLE, 32'h0000_0015, 4'b0000);
    csr_expect(REG_IRQ_ENABLE, "IRQ_ENABLE after a write with no strobes");

    // WRITES AND READS IN FLIGHT TOGETHER
    fork
      begin
        for (int r = 0; r < REGIONS; r++) csr_write(REG_REGION + 12'(16 * r + 8), 32'(rng.next64()));
      end
      begin
        for (int i = 0; i < 24; i++) begin
          csr_expect(REG_INFO, "INFO while writes are in flight");
          csr_expect(REG_REGION + 12'(16 * (i % REGIONS)), "REGION_BASE while writes are in flight");
        end
      end
    join
    for (int r = 0; r < REGIONS; r++) csr_expect(REG_REGION + 12'(16 * r + 8), $sformatf("region %0d check line after concurrent writes", r));

    // ADDRESSES WITHOUT A REGISTER AND READ-ONLY REGISTERS
    empty_addresses = '{12'h01C, 12'h02C, 12'h030, 12'h0FC, 12'h200, 12'h3F0, 12'h800, 12'hFFC};
    foreach (empty_addresses[i]) begin
      csr_write(empty_addresses[i], 32'hA5A5_5A5A);
      csr_expect(empty_addresses[i], $sformatf("empty address %03h", empty_addresses[i]));
    end
    // 0x01C holds CE_THRESHOLD, so the rest of the run goes back to threshold 0.
    csr_write(REG_CE_THRESHOLD, 32'h0);
    csr_write(REG_INFO, 32'h0);
    csr_write(REG_STATUS, 32'hFFFF_FFFF);
    csr_write(REG_LOG_ADDR, 32'hFFFF_FFFF);
    csr_expect(REG_INFO, "INFO after a write");
    csr_expect(REG_LOG_ADDR, "LOG_ADDR after a write");
    csr_expect(REG_IRQ_ENABLE, "IRQ_ENABLE after writes elsewhere");

    // TABLE FOR TRAFFIC
    csr_write(REG_IRQ_ENABLE, 32'h0);
    begin
      iecc_layout layout;
      layout = standard_layout();
      model.memory.dram = layout.copy();
      program_table(layout);
    end
    csr_expect(REG_CTRL, "CTRL after enable");
    phy_settings(0, 0, 0, 1, 10, 1, 10);
    fetch_ready_percent = 100;
    rready_percent = 100;

    // STATUS BITS, UNMAPPED READ AND THE INTERRUPT LINE
    void'(issue(26'h000_5020, one_flip(9)));
    wait_idle();
    check_quiet_registers("unmapped read with interrupts disabled");
    csr_write(REG_IRQ_ENABLE, 32'h10);
    check_quiet_registers("unmapped interrupt enabled");
    csr_write(REG_IRQ_STATUS, 32'h10, 4'b0000);
    check_quiet_registers("status write without strobes");
    csr_write(REG_IRQ_STATUS, 32'h0F);
    check_quiet_registers("status write of other bits");
    csr_write(REG_IRQ_STATUS, 32'h10);
    check_quiet_registers("unmapped status cleared");

    // COUNTERS AND LOG
    csr_write(REG_IRQ_ENABLE, 32'h03);
    void'(issue(26'h000_1100, one_flip(70), 8'h5C));
    wait_idle();
    check_quiet_registers("one corrected error");
    void'(issue(26'h000_2100, one_flip(140) | one_flip(141), 8'hC5));
    wait_idle();
    check_quiet_registers("log overflow by an uncorrectable error");
    csr_write(REG_LOG_STATUS, 32'h0);
    check_quiet_registers("log write of zero");
    csr_write(REG_LOG_STATUS, 32'h1, 4'b0000);
    check_quiet_registers("log write without strobes");
    csr_write(REG_LOG_STATUS, 32'h1);
    check_quiet_registers("log cleared");
    void'(issue(26'h000_2101, one_flip(300) | one_flip(301), 8'h3A));
    wait_idle();
    check_quiet_registers("uncorrectable error logged after the clear");
    csr_write(REG_CE_COUNT, 32'h1234);
    check_quiet_registers("CE_COUNT cleared");
    csr_write(REG_UE_COUNT, 32'h0);
    check_quiet_registers("UE_COUNT cleared");
    csr_write(REG_IRQ_STATUS, 32'h03);
    check_quiet_registers("error status cleared");

    // DROPPED BEAT
    csr_write(REG_IRQ_ENABLE, 32'h04);
    slot = free_data_slot();
    queue_stray(0, slot, rng.line());
    wait_idle();
    check_quiet_registers("dropped beat");
    csr_write(REG_PROT_COUNT, 32'h0);
    csr_write(REG_IRQ_STATUS, 32'h04);
    check_quiet_registers("dropped beat cleared");

    // PHASE ERROR ON lite_clk_en
    csr_write(REG_IRQ_ENABLE, 32'h08);
    tick(3);
    lite_double = 1;
    tick(6);
    check_quiet_registers("phase error");
    csr_write(REG_IRQ_STATUS, 32'h08);
    check_quiet_registers("phase error cleared");

    // STATUS.IDLE WITH A READ HELD
    held = issue(26'h000_1200);
    held.hold_data = 1;
    wait_accepted(held);
    tick(4);
    csr_expect_value(REG_STATUS, 32'h0, 32'h3, "STATUS with a read waiting for its data");
    held.hold_data = 0;
    wait_idle();
    csr_expect_value(REG_STATUS, 32'h2, 32'h3, "STATUS after the read");

    // TABLE WRITES DURING TRAFFIC
    phy_settings(0, 0, 0, 1, 30, 1, 20);
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 40; i++) void'(issue(26'h000_1000 + line_addr_t'(rng.below(40)), one_flip(rng.below(512))));
      tick(20);
      case (round)
        0: csr_write(REG_REGION + 12'h00C, 32'h3);
        1: csr_write(REG_REGION + 12'h00C, 32'h1);
        2: csr_write(REG_REGION + 12'h008, 32'h010_0100);
        default: csr_write(REG_REGION + 12'h008, 32'h010_0000);
      endcase
      wait_idle();
    end
    check_quiet_registers("table writes during traffic");
    clear_events();

    // TABLE_EN CLEARED DURING TRAFFIC
    for (int i = 0; i < 240; i++) void'(issue(26'h000_2000 + line_addr_t'(rng.below(100))));
    tick(30);
    csr_write(REG_CTRL, 32'h0);
    tick(100);
    if (front_queue.size() == 0 && presented == null) fail("every request was accepted although CTRL.TABLE_EN was cleared");
    csr_write(REG_CTRL, 32'h1);
    wait_idle();
    check_quiet_registers("registers end");
  endtask

  // Hold the reset long enough for the pending returns, and send them so that the last
  // ones land near the end of the drain.
  task automatic core_reset_pulse(bit with_traffic_request);
    iecc_request first;
    int pending;
    int length;
    int release_cycle;
    tick(2);
    pending = phy_pending.size() + ((phy_current != null) ? 1 : 0);
    length = 4 * pending - 40;
    if (length < 10) length = 10;
    release_cycle = cycle + length;
    stale_from_cycle = release_cycle + RESET_DRAIN_CYCLES - 6 - 4 * pending;
    if (stale_from_cycle < cycle + 1) stale_from_cycle = cycle + 1;
    $display("INFO cycle %0d: %0d returns pending at the core reset, released at %0d, sent from %0d", cycle, pending, release_cycle, stale_from_cycle);
    while (cycle < release_cycle - 1) tick();
    if (with_traffic_request) begin
      front_pause = 0;
      first = issue(26'h000_1000 + line_addr_t'(rng.below(64)), one_flip(rng.below(512)));
      accept_deadline = release_cycle + RESET_DRAIN_CYCLES + 8;
    end
    core_reset_target = 1;
    tick(1);
    if (with_traffic_request) begin
      if (first.present_cycle != core_rise_cycle) begin
        fail($sformatf("bench fault: request meant for the first cycle after the core reset was presented in cycle %0d", first.present_cycle));
      end
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] status;
    iecc_layout layout;
    string where;
    int rise;
    int last_retired;

    layout = full_layout();
    setup_layout(layout, 5'h1F);
    phy_settings(0, 5, 5, 1, 60, 1, 40);
    fetch_ready_percent = 80;
    rready_percent = 90;
    last_retired = 0;

    for (int round = 0; round < 5; round++) begin
      // ERROR TRAFFIC
      if (round < 3) begin
        for (int i = 0; i < 120; i++) begin
          while (front_queue.size() >= 4) tick();
          void'(issue(pick_line(), random_data_flips(15, 10, 0)));
          if (rng.chance(4)) void'(queue_write(pick_line(), random_check_flips(40)));
        end
        tick(rng.range(5, 20));
      end else if (round == 3) begin
        // Every check slot in use and stale when the reset comes, the last ones still held.
        for (int i = 0; i < CHECK_SLOTS - window_depth; i++) void'(issue(26'h000_2000 + line_addr_t'(14 * i)));
        wait_idle();
        fill_directory(26'h000_1000, 8, window_depth, 1, 1);
        for (int i = 0; i < CHECK_SLOTS - window_depth; i++) wait_write(queue_invalidate(protecting_line(26'h000_2000 + line_addr_t'(14 * i))));
        for (int i = 0; i < window_depth; i++) wait_write(queue_invalidate(protecting_line(26'h000_1000 + line_addr_t'(8 * i))));
      end else begin
        // An uncorrectable error on every beat while the reset comes.
        phy_settings(1, 0, 0, 1, 2, 1, 2);
        rready_percent = 100;
        for (int i = 0; i < 40; i++) begin
          line_t flips;
          flips = '0;
          for (int b = 0; b < 4; b++) flips[128 * b + 20 +: 2] = 2'b11;
          void'(issue(26'h000_2000 + line_addr_t'(i), flips));
        end
        while (retired_count < 8 + last_retired) tick();
      end

      // RESET IN MID-TRAFFIC
      front_pause = 1;
      front_queue.delete();
      if (round == 0) begin
        // A write whose handshakes end just before the reset is answered with SLVERR and has no effect.
        start_write(REG_IRQ_ENABLE, 32'h0A);
        while (!(writer_busy && writer_aw_done && writer_w_done)) tick();
      end else if (round == 1) begin
        start_read(REG_CE_COUNT);
        while (!(reader_busy && reader_ar_done)) tick();
        tick(1);
      end else begin
        while (!lite_clk_en) tick();
      end
      core_reset_target = 0;
      if (round == 2) begin
        // This read is presented during the reset and must wait for the release.
        start_read(REG_STATUS, cycle + 4);
      end
      core_reset_pulse(1);
      rise = core_rise_cycle;
      wait_reader();
      wait_writer();
      if (round == 2 && !reader_lost && !reader_result[0]) fail($sformatf("STATUS reads %08h in the drain", reader_result));

      // RESET VALUES, THEN THE TABLE AGAIN WHILE THE REQUEST WAITS
      where = $sformatf("after core reset %0d", round);
      if (round == 2) begin
        // TABLE_EN goes first here, so that the waiting request is taken as the drain ends
        // and finds the table empty. Its unmapped read changes only IRQ_STATUS, read before.
        expect_reset_registers(0, 1, where);
        csr_write(REG_CTRL, 32'h1);
        expect_reset_registers(2, 9, where);
        expect_reset_table(0, REGIONS - 1, where);
      end else begin
        expect_reset_registers(0, 9, where);
        expect_reset_table(0, 0, where);
        csr_write(REG_REGION + 12'h000, {6'h0, layout.base[0]});
        csr_write(REG_REGION + 12'h004, {6'h0, layout.limit[0]});
        csr_write(REG_REGION + 12'h008, {6'h0, layout.check[0]});
        csr_write(REG_REGION + 12'h00C, {30'h0, layout.mode[0]});
        csr_write(REG_CTRL, 32'h1);
        expect_reset_table(1, REGIONS - 1, where);
      end
      csr_read(REG_STATUS, status);
      if (reader_r_cycle <= rise + RESET_DRAIN_CYCLES - 1 && !status[0]) fail($sformatf("STATUS reads %08h in the drain", status));
      csr_expect(REG_IRQ_ENABLE, "IRQ_ENABLE after the core reset");
      program_table(layout);
      csr_write(REG_IRQ_ENABLE, 32'h1F);
      while (cycle < rise + RESET_DRAIN_CYCLES + 12) tick();
      csr_expect_value(REG_STATUS, 32'h0, 32'h1, "STATUS.DRAINING after the drain");
      wait_idle();
      check_quiet_registers($sformatf("after core reset %0d", round));
      if (round == 3) begin
        directory_capacity();
        fill_directory(26'h000_1000, 8, window_depth / 2, 2, 0);
        fill_directory(26'h000_1000 + 26'd4 * 26'(window_depth), 8, window_depth, 1, 0);
        check_quiet_registers("directory after a reset with every slot stale");
      end
      phy_settings(0, 5, 5, 1, 60, 1, 40);
      rready_percent = 90;
      last_retired = retired_count;
    end
  endtask

  task automatic test_lite_reset();
    iecc_request first;

    setup_standard(5'h1F);
    phy_settings(0, 5, 5, 1, 40, 1, 30);
    fetch_ready_percent = 90;
    rready_percent = 90;

    for (int round = 0; round < 3; round++) begin
      // DOUBLE-BIT ERROR TRAFFIC
      for (int i = 0; i < 60; i++) void'(issue(pick_line(), random_data_flips(20, 60, 0)));
      tick(40);

      // RESET WITH A TRANSFER IN FLIGHT
      if (round == 0) begin
        start_read(REG_CE_COUNT);
        while (!(reader_busy && reader_ar_done)) tick();
      end else if (round == 1) begin
        start_write(REG_IRQ_ENABLE, 32'h1F);
        start_read(REG_LOG_STATUS);
        while (!(writer_busy && (writer_aw_done || writer_w_done))) tick();
        while (lite_clk_en) tick();
      end
      lite_reset_target = 0;
      for (int i = 0; i < 20; i++) void'(issue(pick_line(), random_data_flips(10, 70, 0)));
      tick(8);
      // The reset has been sampled by three lite edges, and the release comes with lite_clk_en stopped.
      if (round == 2) lite_hold_low = 1;

      // RELEASE WITH A READ AND A REQUEST IN THE FIRST CYCLE
      front_pause = 1;
      while (presented != null) tick();
      first = issue(pick_line(), random_data_flips(0, 100, 0));
      void'(front_queue.pop_back());
      front_queue.push_front(first);
      lite_reset_target = 1;
      front_pause = 0;
      reader_next_address = REG_UE_COUNT;
      reader_start_at = 0;
      reader_start = 1;
      tick(1);
      if (round == 2) begin
        tick(6);
        lite_hold_low = 0;
      end
      wait_reader();
      wait_writer();
      if (reader_lost) fail("read presented after the lite reset was lost");
      if (first.present_cycle != lite_rise_cycle) begin
        fail($sformatf("bench fault: request meant for the first cycle after the lite reset was presented in cycle %0d", first.present_cycle));
      end
      for (int i = 0; i < 40; i++) void'(issue(pick_line(), random_data_flips(20, 50, 0)));
      wait_idle();
      check_quiet_registers($sformatf("after lite reset %0d", round));
    end
  endtask

  task automatic test_protocol();
    iecc_request held;
    iecc_request first_read;
    iecc_request next_read;
    iecc_request lap [$];
    iecc_fetch fetch;
    line_addr_t check_line;
    line_addr_t shared_line;
    line_addr_t hit_line;
    int slot;
    int empty_slot;
    int empty_count;
    int sent;

    setup_standard(5'h04);
    phy_settings(0, 0, 0, 1, 10, 1, 10);
    fetch_ready_percent = 100;
    rready_percent = 100;

    // CHECK SLOT FILL
    // Sixty-three check lines fill every check slot but one, so that a miss must take that one.
    for (int i = 0; i < CHECK_SLOTS - 1; i++) void'(issue(26'h000_1000 + line_addr_t'(8 * i), random_data_flips(5, 0, 0)));
    wait_idle();
    empty_slot = -1;
    empty_count = 0;
    for (int k = 0; k < CHECK_SLOTS; k++) begin
      if (slot_copy[k] == null) begin
        empty_slot = k;
        empty_count++;
      end
    end
    if (empty_count != 1) stop_run($sformatf("bench fault: %0d check slots empty after the fill", empty_count));

    // CHECK BEAT FOR THE EMPTY CHECK SLOT
    // A dropped beat must leave the beat count alone. The cases from here send the next line on
    // the dropped beat's own tag with no other beat between, wherever such a line can exist, and
    // the reads of that line must come out whole.
    shared_line = 26'h000_1000 + line_addr_t'(8 * (CHECK_SLOTS - 1));
    check_line = protecting_line(shared_line);
    clear_events();
    send_dropped_beat(1, empty_slot, sent);
    held = issue(shared_line, random_data_flips(60, 20, 0));
    held.hold_data = 1;
    wait_fetch_into(check_line, empty_slot, fetch);
    while (fetch.beats < 4) tick();
    expect_line_after_drop(sent, $sformatf("check line %07h", check_line));
    held.hold_data = 0;
    for (int f = 1; f < 8; f++) void'(issue(shared_line + line_addr_t'(f), random_data_flips(60, 20, 0)));
    wait_idle();
    check_quiet_registers("check beat for the empty check slot, then its fetch");

    // FIFTH CHECK BEAT
    // An invalidation empties the slot again between two fetches of one check line. The first
    // fetch returns after its read's data, so that nothing comes between the fifth beat and the
    // second fetch.
    clear_events();
    wait_write(queue_invalidate(check_line));
    while (!slot_known_empty(empty_slot)) tick();
    hold_check[int'(check_line)] = 1;
    held = issue(shared_line + 1, random_data_flips(60, 20, 0));
    wait_fetch_into(check_line, empty_slot, fetch);
    wait_data(held);
    release_check(check_line);
    while (fetch.beats == 0) tick();
    send_dropped_beat(1, empty_slot, sent);
    if (drop_cycle != fetch.fourth_cycle + 1) fail("bench fault: the fifth check beat did not follow the fourth");
    wait_idle();
    wait_write(queue_invalidate(check_line));
    while (!slot_known_empty(empty_slot)) tick();
    held = issue(shared_line + 2, random_data_flips(60, 20, 0));
    held.hold_data = 1;
    wait_fetch_into(check_line, empty_slot, fetch);
    while (fetch.beats < 4) tick();
    expect_line_after_drop(sent, $sformatf("check line %07h", check_line));
    held.hold_data = 0;
    for (int f = 3; f < 8; f++) void'(issue(shared_line + line_addr_t'(f), random_data_flips(60, 20, 0)));
    wait_idle();
    check_quiet_registers("fifth check beat, then the next fetch into its slot");

    // DATA BEAT FOR THE NEXT READ'S SLOT
    // The second read hits a check line of the fill.
    clear_events();
    send_dropped_beat(0, next_slot, sent);
    next_read = issue(26'h000_3000 + line_addr_t'(rng.below(256)));
    wait_data(next_read);
    expect_line_after_drop(sent, describe(next_read));
    send_dropped_beat(0, next_slot, sent);
    hit_line = 26'h000_1000 + line_addr_t'(8 * rng.below(CHECK_SLOTS - 1));
    next_read = issue(hit_line + line_addr_t'(rng.range(1, 7)), random_data_flips(60, 20, 0));
    wait_data(next_read);
    expect_line_after_drop(sent, describe(next_read));
    wait_idle();
    check_quiet_registers("data beat for the slot of the next read");

    // FIFTH DATA BEAT, THEN THE NEXT READ IN ITS SLOT
    // The slot takes its next read one lap later. The reads of the other slots keep their data
    // back until that read's line is in.
    clear_events();
    first_read = issue(26'h000_3000 + line_addr_t'(rng.below(256)));
    lap.delete();
    for (int i = 1; i < window_depth; i++) begin
      lap.push_back(issue(26'h000_3000 + line_addr_t'(rng.below(256))));
      lap[i - 1].hold_data = 1;
    end
    while (first_read.data_beats == 0) tick();
    send_dropped_beat(0, first_read.slot, sent);
    if (drop_cycle != first_read.data_done_cycle + 1 || first_read.first_r_cycle >= 0) fail("bench fault: the fifth data beat did not follow the fourth");
    hit_line = 26'h000_1000 + line_addr_t'(8 * rng.below(CHECK_SLOTS - 1));
    next_read = issue(hit_line + line_addr_t'(rng.range(1, 7)), random_data_flips(60, 20, 0));
    wait_data(next_read);
    expect_line_after_drop(sent, describe(next_read));
    foreach (lap[i]) lap[i].hold_data = 0;
    wait_idle();
    check_quiet_registers("fifth data beat, then the next read in its slot");

    // DATA BEATS AT OR ABOVE WINDOW_DEPTH, THEN THE NEXT READ
    // No read takes such a slot, so no line can follow on the dropped beat's own tag. The next
    // read's line follows it on another tag instead.
    if (window_depth < 64) begin
      clear_events();
      for (int high = window_depth; high < 64; high++) begin
        send_dropped_beat(0, high, sent);
        next_read = issue(26'h000_3000 + line_addr_t'(rng.below(256)));
        wait_data(next_read);
        expect_line_after_drop(sent, describe(next_read));
      end
      wait_idle();
      check_quiet_registers("data beats at or above WINDOW_DEPTH, then the next read");
    end

    // DATA BEAT FOR A SLOT WITH NO READ
    queue_stray(0, window_depth - 1, rng.line());
    wait_idle();
    check_quiet_registers("data beat for an empty slot");
    for (int i = 0; i < 10; i++) void'(issue(pick_line(), random_data_flips(10, 0, 0)));
    wait_idle();
    queue_stray(0, 3, rng.line());
    queue_stray(0, 4, rng.line());
    wait_idle();
    check_quiet_registers("data beats for retired slots");
    if (window_depth < 64) begin
      queue_stray(0, 63, rng.line());
      queue_stray(0, window_depth, rng.line());
      wait_idle();
      check_quiet_registers("data beats beyond WINDOW_DEPTH");
    end

    // FIFTH DATA BEAT
    check_line = protecting_line(26'h000_1300);
    wait_write(queue_invalidate(check_line));
    hold_check[int'(check_line)] = 1;
    held = issue(26'h000_1300, one_flip(rng.below(512)));
    wait_data(held);
    tick(2);
    queue_stray(0, held.slot, rng.line());
    while (stray_queue.size() > 0) tick();
    tick(4);
    release_check(check_line);
    wait_idle();
    check_quiet_registers("fifth data beat");

    // CHECK BEATS WITHOUT A FETCH AND AFTER FOUR BEATS
    for (int k = 0; k < 64; k++) begin
      if (fetch_outstanding[k] == null) begin
        slot = k;
        break;
      end
    end
    queue_stray(1, slot, rng.line());
    wait_idle();
    check_line = protecting_line(26'h000_22BC);
    wait_write(queue_invalidate(check_line));
    held = issue(26'h000_22BC);
    held.hold_data = 1;
    wait_fetch(check_line);
    slot = -1;
    for (int k = 0; k < 64; k++) begin
      if (fetch_outstanding[k] != null) begin
        if (fetch_outstanding[k].address == check_line) slot = k;
      end
    end
    while (fetch_outstanding[slot] != null) tick();
    queue_stray(1, slot, rng.line());
    while (stray_queue.size() > 0) tick();
    held.hold_data = 0;
    for (int f = 1; f < 14; f++) void'(issue(26'h000_22BC + line_addr_t'(f), random_data_flips(30, 0, 0)));
    wait_idle();
    check_quiet_registers("check beats without a fetch");

    // UNMAPPED READS
    csr_write(REG_IRQ_ENABLE, 32'h14);
    void'(issue(26'h000_7000, one_flip(33) | one_flip(34)));
    void'(issue(26'h000_600F));
    wait_idle();
    check_quiet_registers("unmapped reads");

    // DROPPED BEATS AMONG RANDOM TRAFFIC
    phy_settings(0, 10, 10, 1, 50, 1, 30);
    for (int i = 0; i < 300; i++) begin
      while (front_queue.size() >= 4) tick();
      void'(issue(pick_line(), random_data_flips(8, 4, 0)));
      if (i % 15 == 7) begin
        queue_stray(0, 0, rng.line(), 1);
      end
    end
    wait_idle();
    check_quiet_registers("protocol end");
  endtask

  // Directed cases from the message model's counterexamples (M1 to M6), all on one plain region.
  task automatic test_model_cases();
    line_addr_t line;
    line_addr_t other_line;
    line_addr_t check_line;
    iecc_request first;
    iecc_request second;
    iecc_write update;
    iecc_fetch fetch;
    longint key;

    setup_standard(5'h1F);
    phy_settings(1, 0, 0, 1, 4, 1, 4);
    fetch_ready_percent = 100;
    rready_percent = 100;
    line = 26'h000_1080;
    other_line = 26'h000_1081;
    check_line = protecting_line(line);

    // P3 AND A STALE COPY IN EVERY CHECK SLOT
    check_line_last();
    stale_copy_per_slot();
    phy_settings(1, 0, 0, 1, 4, 1, 4);

    // M1 INVALIDATION OF A PENDING COPY
    wait_write(queue_invalidate(check_line));
    hold_check[int'(check_line)] = 1;
    first = issue(line);
    first.hold_data = 1;
    wait_fetch(check_line);
    fetch = open_fetch(model.check_key(check_line));
    update = queue_write(line);
    wait_write(update);
    key = model.check_key(check_line);
    second = issue(line);
    second.hold_data = 1;
    wait_accepted(second);
    while (!fetch_count.exists(key) && cycle < second.accept_cycle + 200) tick();
    if (!fetch_count.exists(key)) begin
      fail("M1: no new fetch for a read accepted after the invalidation of a pending copy");
    end else if (open_fetch(key) != null) begin
      if (open_fetch(key).slot == fetch.slot) fail("M1: the new fetch reuses the pending slot");
    end
    first.hold_data = 0;
    wait_data(first);
    second.hold_data = 0;
    wait_data(second);
    fetch.hold = 0;
    while (fetch.fourth_cycle < 0) tick();
    release_check(check_line);
    wait_idle();
    check_quiet_registers("M1");

    // M2 INVALIDATION WAITS FOR AN EARLIER FETCH, FOR ANY ADDRESS
    for (int round = 0; round < 2; round++) begin
      line_addr_t target;
      target = (round == 0) ? check_line : protecting_line(26'h000_2080);
      wait_write(queue_invalidate(check_line));
      fetch_hold = 1;
      first = issue(line);
      update = (round == 0) ? queue_write(line) : queue_invalidate(target);
      wait_accepted(first);
      tick(25);
      if (update.done_cycle > first.accept_cycle) fail($sformatf("M2: invalidation accepted while an earlier fetch was held (round %0d)", round));
      fetch_hold = 0;
      wait_write(update);
      wait_idle();
      check_quiet_registers($sformatf("M2 round %0d", round));
    end

    // M3 DATA WRITE HELD UNTIL THE HANDSHAKE
    wait_write(queue_invalidate(check_line));
    fetch_hold = 1;
    first = issue(line);
    wait_accepted(first);
    update = queue_write(line);
    second = issue(line);
    tick(20);
    fetch_hold = 0;
    wait_idle();
    if (second.accept_cycle >= 0 && second.accept_cycle < update.done_cycle) begin
      $display("INFO cycle %0d: M3 second read accepted while the invalidation waited", cycle);
    end
    check_quiet_registers("M3");

    // M4 REQUEST IN THE CYCLE OF AN INVALIDATION AND THE CYCLE AFTER
    for (int delay = 0; delay < 2; delay++) begin
      update = queue_write(line);
      if (delay > 0) tick(delay);
      first = issue(line);
      wait_idle();
      $display("INFO cycle %0d: M4 invalidation in cycle %0d, read accepted in cycle %0d", cycle, update.done_cycle, first.accept_cycle);
      check_quiet_registers($sformatf("M4 delay %0d", delay));
    end

    // M5 INVALIDATION RIGHT AFTER A REQUEST
    first = issue(other_line);
    wait_accepted(first);
    update = queue_write(other_line);
    wait_idle();
    check_quiet_registers("M5");

    // M6 ONE FETCH FOR TWO READS, RETURNED LONG AFTER THE INVALIDATION
    wait_write(queue_invalidate(check_line));
    hold_check[int'(check_line)] = 1;
    first = issue(line);
    second = issue(line);
    wait_data(first);
    wait_data(second);
    update = queue_write(line);
    wait_write(update);
    tick(30);
    release_check(check_line);
    wait_idle();
    check_quiet_registers("M6");

    // STALE COPIES RELEASED IN STEPS, THEN A CORE RESET IN TEST MODE
    stale_copy_released_in_steps();
    test_mode_core_reset();
  endtask

  task automatic test_review_cases();
    iecc_request held [$];
    int retired_before;
    int accepted;

    setup_standard(5'h00);
    fetch_ready_percent = 100;
    rready_percent = 100;
    front_gap_percent = 0;

    // WRITE, THEN A READ OF A NEIGHBOUR ON THE SAME CHECK LINE
    // The scheduler takes each write 12 cycles after its handshake, and the front end holds new
    // reads until then. The neighbour's fetch must return the new check line, so the reads of
    // the written line that hit it are clean.
    phy_settings(1, 0, 0, 1, 4, 1, 4);
    update_delay = 12;
    for (int n = 0; n < 4; n++) begin
      line_addr_t written;
      iecc_write update;
      iecc_request neighbour;
      written = 26'h000_1100 + line_addr_t'(8 * n);
      void'(issue(written));
      wait_idle();
      update = queue_write(written);
      wait_write(update);
      neighbour = issue(written + 1);
      wait_accepted(neighbour);
      if (neighbour.accept_cycle < update.apply_cycle) begin
        fail($sformatf("read of %07h accepted in cycle %0d, before the scheduler took the write in cycle %0d",
                        neighbour.line, neighbour.accept_cycle, update.apply_cycle));
      end
      while (cycle <= update.apply_cycle) tick();
      void'(issue(written));
      void'(issue(written + 2));
      void'(issue(written));
      wait_idle();
    end
    update_delay = 0;
    check_quiet_registers("reads after a write with a late update");

    // DATA BACK WHILE THE FETCHES WAIT
    // chk_req_ready stays low while twelve reads that miss on twelve check lines are accepted,
    // and their data returns from the cycle after acceptance.
    phy_settings(1, 0, 0, 0, 0, 1, 4);
    retired_before = retired_count;
    fetch_hold = 1;
    held.delete();
    for (int i = 0; i < 12; i++) held.push_back(issue(26'h000_4000 + line_addr_t'(8 * i)));
    tick(200);
    accepted = 0;
    foreach (held[i]) begin
      if (held[i].accept_cycle < 0) continue;
      accepted++;
      if (held[i].data_done_cycle < 0) fail($sformatf("data of %s not returned while the fetches wait", describe(held[i])));
    end
    $display("INFO cycle %0d: %0d of %0d reads accepted while chk_req_ready is low", cycle, accepted, held.size());
    if (accepted < 10) fail($sformatf("only %0d reads accepted while chk_req_ready is low", accepted));
    if (retired_count != retired_before) fail("a line left before its check line was fetched");
    fetch_hold = 0;
    wait_idle();
    check_quiet_registers("data back while the fetches wait");

    // CONTROL TRANSFERS AROUND A CORE RESET
    // Every response is checked against its window, so these only have to put transfers on
    // both sides of the reset edges.
    for (int offset = 0; offset < 4; offset++) begin
      writer_w_hold = 1;
      start_write(REG_IRQ_ENABLE, 32'h1F);
      while (!(writer_busy && writer_aw_done)) tick();
      core_reset_target = 0;
      tick(10 + offset);
      core_reset_target = 1;
      tick(20);
      writer_w_hold = 0;
      wait_writer();
      csr_expect(REG_IRQ_ENABLE, "IRQ_ENABLE after a write whose W came after a core reset");

      start_write(REG_IRQ_ENABLE, 32'h15);
      while (!(writer_busy && writer_aw_done && writer_w_done)) tick();
      tick(offset);
      core_reset_target = 0;
      start_read(REG_INFO);
      tick(12);
      core_reset_target = 1;
      wait_writer();
      wait_reader();
      tick(RESET_DRAIN_CYCLES + 8);
      csr_expect(REG_IRQ_ENABLE, "IRQ_ENABLE after a write that met a core reset");
      start_read(REG_INFO, cycle + offset);
      tick(offset + 1);
      core_reset_target = 0;
      tick(8);
      core_reset_target = 1;
      wait_reader();
      tick(RESET_DRAIN_CYCLES + 8);
    end
    $display("INFO cycle %0d: %0d writes and %0d reads answered with SLVERR", cycle, writer_errors, reader_errors);
    if (writer_errors < 6 || reader_errors < 2) begin
      fail($sformatf("only %0d writes and %0d reads were caught by the directed core resets", writer_errors, reader_errors));
    end
    csr_expect(REG_IRQ_ENABLE, "IRQ_ENABLE after the core resets");
    csr_expect(REG_CE_COUNT, "CE_COUNT after the core resets");
  endtask

  // CONTROL READ-BACK CASES
  // A table word is registered beside the table, and the lite side loads it one core cycle later.
  // These cases read different words back to back, and let core_rst_n fall in each cycle around
  // the AR handshake of a read, for a table word and for a core register.

  function automatic logic [31:0] distinct_value(logic [11:0] address);
    int word;
    word = int'(address[7:2]);
    if (address < REG_REGION) return 32'h0000_0015;
    if (address[3:2] == 2'd3) return 32'(1 + word % 3);
    return {6'h0, 6'(word), 20'h5_A000 + 20'(word * 773)};
  endfunction

  // Consecutive reads alternate between the four registers of a region, so no two in a row hold
  // the same value, and a core register comes between every eighth pair.
  task automatic read_back_to_back();
    logic [11:0] order [$];
    int previous_r;
    int word;

    for (int i = 0; i < 64; i++) begin
      logic [11:0] address;
      address = REG_REGION + 12'(4 * i);
      if (model.table_now.read_register(address) != distinct_value(address)) csr_write(address, distinct_value(address));
    end
    csr_write(REG_IRQ_ENABLE, distinct_value(REG_IRQ_ENABLE));
    for (int k = 0; k < 64; k++) begin
      word = (k * 37) % 64;
      order.push_back(REG_REGION + 12'(4 * word));
      if (k % 8 == 7) begin
        order.push_back(REG_IRQ_ENABLE);
        order.push_back(REG_INFO);
      end
    end

    lite_ready_percent = 100;
    previous_r = -1;
    foreach (order[i]) begin
      csr_expect(order[i], $sformatf("%s read back to back", register_name(order[i])));
      if (reader_r_cycle - reader_ar_cycle != 6) begin
        fail($sformatf("read of %s: R handshake %0d cycles after AR, expected 6", register_name(order[i]), reader_r_cycle - reader_ar_cycle));
      end
      if (previous_r >= 0 && reader_ar_cycle - previous_r != 2) begin
        fail($sformatf("bench fault: read of %s not back to back (AR %0d cycles after the last R)", register_name(order[i]), reader_ar_cycle - previous_r));
      end
      previous_r = reader_r_cycle;
    end
    lite_ready_percent = 80;
  endtask

  // core_rst_n falls in cycle A + offset, where A is the AR handshake. The response is checked
  // against its window by sample_lite_responses. Here an OKAY read must return the word held
  // before the reset if its AR came first, and the reset value otherwise.
  task automatic read_across_core_reset(logic [11:0] address, int offset, int hold);
    logic [31:0] held_value;
    logic [31:0] reset_value;
    logic [31:0] ignore;
    int handshake;
    int fall;

    csr_write(address, distinct_value(address));
    held_value = model.status.read_register(address, model.table_now, ignore);
    lite_ready_percent = 100;
    tick(4);
    if (offset > 0) begin
      start_read(address);
      while (!(reader_busy && reader_ar_done)) tick();
      tick(offset - 1);
    end else begin
      // A scenario step in which lite_clk_en is low begins a cycle that ends with a lite edge.
      while (lite_clk_en) tick();
      handshake = cycle + 5;
      start_read(address, handshake);
      while (cycle + 1 < handshake + offset) tick();
    end
    core_reset_target = 0;
    tick(1);
    fall = core_assert_cycle;
    tick(hold);
    core_reset_target = 1;
    wait_reader();
    reset_value = model.status.read_register(address, model.table_now, ignore);

    if (offset > 0 && reader_ar_cycle != fall - offset) fail($sformatf("bench fault: AR in cycle %0d, core reset in %0d", reader_ar_cycle, fall));
    if (offset <= 0 && offset > -4 && reader_ar_cycle != handshake) fail($sformatf("read of %s: AR in cycle %0d instead of %0d", register_name(address), reader_ar_cycle, handshake));
    if (offset <= 0 && offset > -4 && !reader_lost) fail($sformatf("read of %s with core_rst_n low %0d cycles before its AR answered with OKAY", register_name(address), -offset));
    if (offset > 0 && offset <= READ_CAUGHT_AFTER && !reader_lost) begin
      fail($sformatf("read of %s with core_rst_n falling %0d cycles after its AR answered with OKAY", register_name(address), offset));
    end
    if (!reader_lost) begin
      logic [31:0] expected;
      expected = (reader_ar_cycle < fall) ? held_value : reset_value;
      if (reader_result != expected) begin
        fail($sformatf("read of %s with AR in cycle %0d and core_rst_n low from %0d returned %08h with OKAY, expected %08h",
                        register_name(address), reader_ar_cycle, fall, reader_result, expected));
      end
    end
    tick(RESET_DRAIN_CYCLES + 8);
    lite_ready_percent = 80;
  endtask

  task automatic read_back_cases();
    logic [11:0] targets [2];

    wait_idle();
    front_pause = 1;
    $display("INFO cycle %0d: control read-back cases", cycle);
    read_back_to_back();

    targets = '{REG_REGION + 12'h0B8, REG_IRQ_ENABLE};
    foreach (targets[t]) begin
      for (int offset = -4; offset <= 4; offset++) read_across_core_reset(targets[t], offset, 3 + offset + 4 * t);
    end
    read_back_to_back();
    front_pause = 0;
  endtask

  // DATA-LAST RETIRE CASE
  // A line whose fourth data beat comes in last is complete two cycles later, in the cycle in
  // which the window sees that beat, and its first R beat follows by the five retire stages.
  // The lines go one at a time, so every window slot is used once, protected and unprotected.
  task automatic data_line_last();
    iecc_layout layout;

    wait_idle();
    layout = standard_layout();
    model.memory.dram = layout.copy();
    program_table(layout);
    phy_settings(1, 0, 0, 0, 0, 1, 4);
    rready_percent = 100;
    for (int i = 0; i < window_depth; i++) begin
      iecc_request request;
      line_addr_t line;
      line = (i % 3 == 2) ? 26'h000_3000 + line_addr_t'(i) : 26'h000_1000 + line_addr_t'(i);
      request = issue(line);
      request.hold_data = 1;
      wait_accepted(request);
      tick(40);
      request.hold_data = 0;
      wait_idle();
      if (request.first_r_cycle != request.data_done_cycle + 2 + RETIRE_STAGES) begin
        fail($sformatf("first R beat of %s in cycle %0d, fourth data beat in cycle %0d, so expected in cycle %0d",
                        describe(request), request.first_r_cycle, request.data_done_cycle,
                        request.data_done_cycle + 2 + RETIRE_STAGES));
      end
    end
  endtask

  // CORRECTED-ERROR THRESHOLD
  // Lines of plain region 0 (0x1000 to 0x103F) and packed region 1 (0x2000 to 0x2037), whose
  // check lines are warmed first, so that every line's beats leave back to back.
  function automatic line_t ce_flips(bit packed_line, int per_beat [4]);
    line_t flips;
    flips = '0;
    for (int b = 0; b < 4; b++) begin
      if (packed_line) begin
        if (per_beat[b] > 0) flips[128 * b + rng.below(128)] = 1'b1;
      end else if (per_beat[b] == 1) begin
        flips[128 * b + 64 * rng.below(2) + rng.below(64)] = 1'b1;
      end else if (per_beat[b] > 1) begin
        flips[128 * b + rng.below(64)] = 1'b1;
        flips[128 * b + 64 + rng.below(64)] = 1'b1;
      end
    end
    return flips;
  endfunction

  function automatic iecc_request ce_line(bit packed_line, int per_beat [4]);
    line_addr_t line;
    if (packed_line) line = 26'h000_2000 + line_addr_t'(rng.below(56));
    else line = 26'h000_1000 + line_addr_t'(rng.below(64));
    return issue(line, ce_flips(packed_line, per_beat));
  endfunction

  // Plain lines of up to eight CE events, two a beat.
  task automatic ce_add(longint events);
    while (events > 0) begin
      int per_beat [4];
      int count;
      count = (events > 8) ? 8 : int'(events);
      for (int b = 0; b < 4; b++) per_beat[b] = (count - 2 * b > 2) ? 2 : (count - 2 * b < 0) ? 0 : count - 2 * b;
      void'(ce_line(0, per_beat));
      events -= count;
      while (front_queue.size() >= 16) tick();
    end
    wait_idle();
  endtask

  task automatic ce_expect(string where);
    csr_expect(REG_IRQ_STATUS, $sformatf("IRQ_STATUS %s", where));
    csr_expect(REG_CE_COUNT, $sformatf("CE_COUNT %s", where));
  endtask

  // Count, threshold and CE bit set up while nothing is in flight.
  task automatic ce_prepare(longint count, logic [15:0] threshold);
    csr_write(REG_CE_THRESHOLD, 32'hFFFF);
    csr_write(REG_CE_COUNT, 32'h0);
    ce_add(count);
    csr_write(REG_CE_THRESHOLD, {16'h0, threshold});
    csr_write(REG_IRQ_STATUS, 32'h1);
    ce_expect($sformatf("with count %0d and threshold %0d", count, threshold));
  endtask

  // One line whose CE events fall near a control write. The line's data is held, then let go, and
  // the write starts offset cycles later. The expected outcome follows from the cycles that the
  // bench sees for both, so each offset is checked exactly.
  task automatic ce_write_sweep(int per_beat [4], bit packed_line, logic [11:0] address, logic [31:0] data,
                                int offset, string where);
    iecc_request request;
    request = ce_line(packed_line, per_beat);
    request.hold_data = 1;
    wait_accepted(request);
    // The extra cycle moves the events against the lite edges, on which every write lands.
    tick(12 + rng.below(2));
    start_write(address, data, 4'hF, cycle + offset);
    request.hold_data = 0;
    wait_writer();
    wait_idle();
    ce_expect($sformatf("%s, write started %0d cycles after the data", where, offset));
  endtask

  task automatic ce_threshold_register();
    csr_expect(REG_CE_THRESHOLD, "CE_THRESHOLD after reset");
    csr_write(REG_CE_THRESHOLD, 32'hFFFF_FFFF);
    csr_expect(REG_CE_THRESHOLD, "CE_THRESHOLD after all ones");
    csr_write(REG_CE_THRESHOLD, 32'h1234_5678, 4'b0001);
    csr_expect(REG_CE_THRESHOLD, "CE_THRESHOLD after a write of lane 0");
    csr_write(REG_CE_THRESHOLD, 32'h8765_4321, 4'b0010);
    csr_expect(REG_CE_THRESHOLD, "CE_THRESHOLD after a write of lane 1");
    csr_write(REG_CE_THRESHOLD, 32'hFFFF_0000, 4'b1100);
    csr_expect(REG_CE_THRESHOLD, "CE_THRESHOLD after a write of lanes 2 and 3");
    csr_write(REG_CE_THRESHOLD, 32'h0000_0000, 4'b0000);
    csr_expect(REG_CE_THRESHOLD, "CE_THRESHOLD after a write with no strobes");
    csr_write(REG_CE_THRESHOLD, 32'h0000_A55A, 4'b0011);
    csr_expect(REG_CE_THRESHOLD, "CE_THRESHOLD after a write of lanes 0 and 1");
    csr_write(REG_CE_THRESHOLD + 12'h3, 32'h0000_5AA5);
    csr_expect(REG_CE_THRESHOLD, "CE_THRESHOLD written with address bits 1:0 set");
    csr_expect(REG_CE_COUNT, "CE_COUNT after threshold writes");
    csr_expect(REG_PROT_COUNT, "PROT_COUNT after threshold writes");
    csr_expect(REG_LOG_STATUS, "LOG_STATUS after threshold writes");
  endtask

  // Every table word is written through each byte lane alone, between full writes, and then the
  // standard layout goes back in.
  task automatic table_byte_lanes();
    for (int word = 0; word < 4 * REGIONS; word++) begin
      logic [11:0] address;
      address = REG_REGION + 12'(4 * word);
      csr_write(address, 32'(rng.next64()));
      csr_write(address, 32'(rng.next64()), 4'b0101);
      csr_expect(address, $sformatf("%s after a write of lanes 0 and 2", register_name(address)));
      csr_write(address, 32'(rng.next64()), 4'b1010);
      csr_expect(address, $sformatf("%s after a write of lanes 1 and 3", register_name(address)));
    end
    program_table(standard_layout());
  endtask

  // The count climbs one event at a time. Each step is read back and CE cleared, so that every
  // event that passes the threshold must set it again.
  task automatic ce_single_steps(logic [15:0] threshold, int steps, bit from_zero);
    int per_beat [4];
    if (from_zero) begin
      clear_events();
      csr_write(REG_CE_THRESHOLD, {16'h0, threshold});
    end
    for (int i = 0; i < steps; i++) begin
      per_beat = '{0, 0, 0, 0};
      per_beat[rng.below(4)] = 1;
      void'(ce_line(rng.chance(50), per_beat));
      wait_idle();
      ce_expect($sformatf("after single event %0d at threshold %0d", i + 1, threshold));
      csr_write(REG_IRQ_STATUS, 32'h1);
    end
  endtask

  task automatic ce_crossings();
    int per_beat [4];
    logic [15:0] thresholds [4];

    // THRESHOLDS 0, 1, 2 AND A LARGE ONE
    ce_single_steps(16'd0, 2, 1);
    ce_single_steps(16'd1, 2, 1);
    ce_single_steps(16'd2, 3, 1);
    ce_prepare(16'h0121, 16'h0123);
    ce_single_steps(16'h0123, 3, 0);

    // PLAIN BEATS FROM T - 1 TO T + 1 IN ONE CYCLE
    thresholds = '{16'd2, 16'd6, 16'h0101, 16'h0FFF};
    foreach (thresholds[i]) begin
      ce_prepare(longint'(thresholds[i]) - 1, thresholds[i]);
      per_beat = '{0, 0, 0, 0};
      per_beat[rng.below(4)] = 2;
      void'(ce_line(0, per_beat));
      wait_idle();
      ce_expect($sformatf("after a plain beat from threshold %0d less 1 to plus 1", thresholds[i]));
    end

    // TWO PLAIN BEATS OF TWO EVENTS IN CONSECUTIVE CYCLES, FROM 0 TO THRESHOLD 4
    ce_prepare(0, 16'd4);
    void'(ce_line(0, '{2, 2, 0, 0}));
    wait_idle();
    ce_expect("after two plain beats of two events in consecutive cycles at threshold 4");
    ce_prepare(0, 16'd4);
    void'(ce_line(0, '{0, 0, 2, 1}));
    wait_idle();
    ce_expect("after beats of two and one events ending at 3 with threshold 4");

    // PACKED BEATS REACHING THE THRESHOLD EXACTLY
    ce_prepare(7, 16'd9);
    void'(ce_line(1, '{1, 1, 0, 0}));
    wait_idle();
    ce_expect("after packed beats from 7 to exactly 9");
    ce_prepare(5, 16'd9);
    void'(ce_line(1, '{1, 1, 1, 0}));
    wait_idle();
    ce_expect("after packed beats from 5 to 8 with threshold 9");
    void'(ce_line(1, '{0, 0, 0, 1}));
    wait_idle();
    ce_expect("after one more packed beat to exactly 9");
    csr_write(REG_IRQ_STATUS, 32'h1);
    void'(ce_line(1, '{1, 0, 0, 0}));
    wait_idle();
    ce_expect("after an event beyond the threshold");
    csr_write(REG_CE_COUNT, 32'h0);
    csr_write(REG_IRQ_STATUS, 32'h1);
    void'(ce_line(1, '{1, 0, 1, 0}));
    wait_idle();
    ce_expect("after events below the threshold once the count was cleared");
  endtask

  // Writes swept across the cycles of a line's CE events. A sweep is repeated, up to three times,
  // until its write has met a CE event in the cycle of interest at least twice.
  task automatic ce_sweeps();
    // COUNTER CLEAR AND A CE EVENT IN ONE CYCLE
    for (int pass = 0; pass < 3 && (pass == 0 || clear_with_event < 2); pass++) begin
      for (int offset = 2; offset <= 16; offset++) begin
        int per_beat [4];
        ce_prepare(2, 16'd3);
        per_beat = '{0, 0, 0, 0};
        per_beat[rng.below(4)] = 1;
        ce_write_sweep(per_beat, rng.chance(50), REG_CE_COUNT, 32'h0, offset, "counter clear, one event, threshold 3");
        ce_prepare(5, 16'd2);
        per_beat = '{0, 0, 0, 0};
        per_beat[rng.below(4)] = 2;
        ce_write_sweep(per_beat, 0, REG_CE_COUNT, 32'h0, offset, "counter clear, two events, threshold 2");
        ce_prepare(5, 16'd3);
        ce_write_sweep('{2, 2, 2, 2}, 0, REG_CE_COUNT, 32'h0, offset, "counter clear, two events a beat, threshold 3");
      end
    end

    // THRESHOLD WRITTEN UP AND DOWN IN THE CYCLE OF A CE EVENT
    for (int pass = 0; pass < 3 && (pass == 0 || threshold_up_with_event < 2 || threshold_down_with_event < 2); pass++) begin
      for (int offset = 2; offset <= 16; offset++) begin
        int per_beat [4];
        bit packed_line;
        per_beat = '{0, 0, 0, 0};
        per_beat[rng.below(4)] = 1;
        packed_line = rng.chance(50);
        ce_prepare(4, 16'd5);
        ce_write_sweep(per_beat, packed_line, REG_CE_THRESHOLD, 32'h0100, offset, "threshold 5 raised to 256");
        ce_prepare(4, 16'h0100);
        ce_write_sweep(per_beat, packed_line, REG_CE_THRESHOLD, 32'h0005, offset, "threshold 256 lowered to 5");
        ce_prepare(3, 16'd5);
        ce_write_sweep('{1, 1, 1, 1}, 1, REG_CE_THRESHOLD, 32'h0006, offset, "threshold 5 raised to 6 across four events");
        ce_prepare(3, 16'd7);
        ce_write_sweep('{1, 1, 1, 1}, 1, REG_CE_THRESHOLD, 32'h0005, offset, "threshold 7 lowered to 5 across four events");
      end
    end

    // WRITE-1-TO-CLEAR IN THE CYCLE OF A CE EVENT AND IN THE CYCLE AFTER
    for (int pass = 0; pass < 3 && (pass == 0 || w1c_with_event < 2 || w1c_after_event < 2); pass++) begin
      for (int offset = 2; offset <= 16; offset++) begin
        int per_beat [4];
        logic [15:0] threshold;
        per_beat = '{0, 0, 0, 0};
        per_beat[rng.below(4)] = rng.range(1, 2);
        threshold = (offset % 3 == 0) ? 16'd0 : (offset % 3 == 1) ? 16'd2 : 16'd9;
        ce_prepare(8, threshold);
        ce_write_sweep(per_beat, 0, REG_IRQ_STATUS, 32'h1, offset, $sformatf("write-1-to-clear at threshold %0d", threshold));
        ce_prepare(8, threshold);
        ce_write_sweep('{1, 1, 1, 1}, 1, REG_IRQ_STATUS, 32'h1, offset, $sformatf("write-1-to-clear among four events at threshold %0d", threshold));
      end
    end

    $display("INFO cycle %0d: CE events met a counter clear %0d times, a threshold raised %0d times and lowered %0d times, a write-1-to-clear %0d times, and a write-1-to-clear came in the next cycle %0d times",
             cycle, clear_with_event, threshold_up_with_event, threshold_down_with_event, w1c_with_event, w1c_after_event);
    if (clear_with_event == 0) fail("bench fault: no counter clear fell in the cycle of a CE event");
    if (threshold_up_with_event == 0) fail("bench fault: no threshold was raised in the cycle of a CE event");
    if (threshold_down_with_event == 0) fail("bench fault: no threshold was lowered in the cycle of a CE event");
    if (w1c_with_event == 0) fail("bench fault: no write-1-to-clear fell in the cycle of a CE event");
    if (w1c_after_event == 0) fail("bench fault: no write-1-to-clear fell in the cycle after a CE event");
  endtask

  // Random CE traffic while the threshold is moved up and down around the count, and CE is cleared.
  task automatic ce_moving_threshold();
    phy_settings(0, 10, 10, 0, 30, 0, 10);
    clear_events();
    for (int round = 0; round < 16; round++) begin
      for (int i = 0; i < 24; i++) begin
        int per_beat [4];
        bit packed_line;
        packed_line = rng.chance(40);
        for (int b = 0; b < 4; b++) per_beat[b] = rng.chance(30) ? rng.range(1, packed_line ? 1 : 2) : 0;
        void'(ce_line(packed_line, per_beat));
        if (rng.chance(8)) void'(issue(26'h000_1000 + line_addr_t'(rng.below(64)), one_flip(64 * 3 + 5) | one_flip(64 * 3 + 40)));
        if (i == 6) begin
          longint target;
          target = longint'(model.status.ce_count) + longint'(rng.range(-6, 14));
          if (target < 0) target = 0;
          if (target > 16'hFFFF) target = 16'hFFFF;
          start_write(REG_CE_THRESHOLD, 32'(target), 4'(rng.range(1, 15)));
        end
        if (i == 12 || i == 18) start_write(REG_IRQ_STATUS, 32'h1);
        if (i == 20 && round % 4 == 3) start_write(REG_CE_COUNT, 32'h0, 4'(rng.range(1, 15)));
        while (front_queue.size() >= 3) tick();
      end
      wait_idle();
      ce_expect($sformatf("after round %0d of a moving threshold", round));
      csr_expect(REG_CE_THRESHOLD, $sformatf("CE_THRESHOLD after round %0d of a moving threshold", round));
    end
    phy_settings(1, 0, 0, 0, 0, 0, 0);
  endtask

  // 0xFFF8 events in plain lines of eight, then the last steps one at a time.
  task automatic ce_beyond_16_bits();
    int per_beat [4];
    clear_events();
    csr_write(REG_CE_THRESHOLD, 32'hFFFF);
    ce_add(64'hFFF8);
    ce_expect("after 0xFFF8 events at threshold 0xFFFF");
    void'(ce_line(0, '{2, 2, 2, 0}));
    wait_idle();
    ce_expect("at 0xFFFE with threshold 0xFFFF");
    void'(ce_line(1, '{0, 1, 0, 0}));
    wait_idle();
    ce_expect("at 0xFFFF with threshold 0xFFFF");
    csr_write(REG_IRQ_STATUS, 32'h1);
    void'(ce_line(1, '{0, 0, 1, 0}));
    wait_idle();
    ce_expect("at 0x10000 with threshold 0xFFFF");
    csr_write(REG_IRQ_STATUS, 32'h1);
    void'(ce_line(0, '{0, 0, 0, 2}));
    wait_idle();
    ce_expect("at 0x10002 with threshold 0xFFFF");
    csr_write(REG_IRQ_STATUS, 32'h1);
    csr_write(REG_CE_THRESHOLD, 32'h8000);
    void'(ce_line(0, '{0, 1, 0, 0}));
    wait_idle();
    ce_expect("at 0x10003 with threshold 0x8000");
    csr_write(REG_CE_COUNT, 32'h0);
    csr_write(REG_IRQ_STATUS, 32'h1);
    void'(ce_line(0, '{1, 0, 0, 0}));
    wait_idle();
    ce_expect("after the count was cleared at threshold 0x8000");
  endtask

  // A threshold write and a read of it, both presented in the first cycle after a reset ends.
  task automatic ce_first_cycle_start(logic [15:0] threshold);
    writer_next_address = REG_CE_THRESHOLD;
    writer_next_data = {16'hDEAD, threshold};
    writer_next_strobe = 4'hF;
    writer_start_at = 0;
    writer_start = 1;
    reader_next_address = REG_CE_THRESHOLD;
    reader_start_at = 0;
    reader_start = 1;
  endtask

  // The read returns the new value only when its AR handshake comes a lite cycle or more after
  // the write's last handshake, because the write is one of cycle c + 2 and the read takes the
  // values of cycle A + 1.
  task automatic ce_first_cycle_check(int rise, logic [15:0] threshold, logic [15:0] previous, string where);
    logic [15:0] expected;
    wait_writer();
    wait_reader();
    if (writer_op_start != rise || reader_op_start != rise) begin
      fail($sformatf("bench fault: threshold write and read after %s presented in cycles %0d and %0d, not %0d",
                      where, writer_op_start, reader_op_start, rise));
    end
    expected = (reader_ar_cycle >= writer_complete_cycle + 2) ? threshold : previous;
    if (reader_lost) begin
      fail($sformatf("read of CE_THRESHOLD presented in the first cycle after %s was lost", where));
    end else if (reader_result != {16'h0, expected}) begin
      fail($sformatf("CE_THRESHOLD read in the first cycle after %s returned %08h, expected %04h (AR in cycle %0d, write's last handshake in cycle %0d)",
                      where, reader_result, expected, reader_ar_cycle, writer_complete_cycle));
    end
    csr_expect(REG_CE_THRESHOLD, $sformatf("CE_THRESHOLD written in the first cycle after %s", where));
  endtask

  function automatic void ce_traffic(int lines);
    for (int i = 0; i < lines; i++) begin
      int per_beat [4];
      bit packed_line;
      packed_line = rng.chance(50);
      for (int b = 0; b < 4; b++) per_beat[b] = rng.below(packed_line ? 2 : 3);
      void'(ce_line(packed_line, per_beat));
    end
  endfunction

  // A core reset clears the threshold, so the first CE event after it sets CE again. In round 1 a
  // threshold write and read are presented in the first cycle after the reset.
  task automatic ce_core_reset(int round);
    int pending;
    int length;
    int release_cycle;
    int rise;
    string where;

    where = $sformatf("core reset %0d", round);
    csr_write(REG_CE_THRESHOLD, 32'h0030);
    csr_write(REG_IRQ_STATUS, 32'h1);
    phy_settings(0, 5, 5, 1, 40, 1, 30);
    ce_traffic(40);
    tick(rng.range(60, 120));

    // RESET IN MID-TRAFFIC
    front_pause = 1;
    front_queue.delete();
    core_reset_target = 0;
    tick(2);
    pending = phy_pending.size() + ((phy_current != null) ? 1 : 0);
    length = 4 * pending - 40;
    if (length < 10) length = 10;
    release_cycle = cycle + length;
    stale_from_cycle = release_cycle + RESET_DRAIN_CYCLES - 6 - 4 * pending;
    if (stale_from_cycle < cycle + 1) stale_from_cycle = cycle + 1;
    $display("INFO cycle %0d: %0d returns pending at %s, released at %0d", cycle, pending, where, release_cycle);
    while (cycle < release_cycle - 1) tick();
    core_reset_target = 1;
    if (round == 1) ce_first_cycle_start(16'd3);
    tick(1);
    rise = core_rise_cycle;
    if (round == 1) ce_first_cycle_check(rise, 16'd3, 16'd0, where);
    else csr_expect(REG_CE_THRESHOLD, $sformatf("CE_THRESHOLD after %s", where));

    // TABLE AGAIN, THEN EVENTS AGAINST THE THRESHOLD LEFT BY THE RESET
    program_table(standard_layout());
    csr_write(REG_IRQ_ENABLE, 32'h01);
    while (cycle < rise + RESET_DRAIN_CYCLES + 12) tick();
    front_pause = 0;
    phy_settings(1, 0, 0, 0, 0, 0, 0);
    for (int i = 0; i < 64; i += 8) void'(issue(26'h000_1000 + line_addr_t'(i)));
    for (int i = 0; i < 56; i += 14) void'(issue(26'h000_2000 + line_addr_t'(i)));
    wait_idle();
    check_quiet_registers($sformatf("after %s", where));
    ce_single_steps(round == 1 ? 16'd3 : 16'd0, 4, 0);
  endtask

  // The threshold and the count outlive a lite reset, and events during it are judged as usual.
  task automatic ce_lite_reset();
    int rise;
    logic [15:0] threshold;

    ce_prepare(0, 16'd30);
    phy_settings(0, 5, 5, 1, 40, 1, 30);
    for (int i = 0; i < 8; i++) void'(ce_line(0, '{1, 0, 0, 1}));
    tick(rng.range(20, 40));

    // RESET IN MID-TRAFFIC
    wait_writer();
    wait_reader();
    lite_reset_target = 0;
    for (int i = 0; i < 10; i++) void'(ce_line(0, '{0, 1, 1, 0}));
    wait_idle();
    if (model.status.ce_count < 30) fail($sformatf("bench fault: count %0d during the lite reset", model.status.ce_count));

    // RELEASE WITH A THRESHOLD WRITE AND READ IN THE FIRST CYCLE
    threshold = 16'(model.status.ce_count + 3);
    lite_reset_target = 1;
    ce_first_cycle_start(threshold);
    tick(1);
    rise = lite_rise_cycle;
    ce_first_cycle_check(rise, threshold, 16'd30, "a lite reset");
    check_quiet_registers("after a lite reset with the threshold passed during it");
    phy_settings(1, 0, 0, 0, 0, 0, 0);
    csr_write(REG_IRQ_STATUS, 32'h1);
    ce_single_steps(threshold, 4, 0);
  endtask

  task automatic test_ce_threshold();
    setup_standard(5'h01);
    model.status.ce_timed = 1;
    phy_settings(1, 0, 0, 0, 0, 0, 0);
    fetch_ready_percent = 100;
    rready_percent = 100;
    front_gap_percent = 0;

    // WARM THE CHECK LINES
    for (int i = 0; i < 64; i += 8) void'(issue(26'h000_1000 + line_addr_t'(i)));
    for (int i = 0; i < 56; i += 14) void'(issue(26'h000_2000 + line_addr_t'(i)));
    wait_idle();

    ce_threshold_register();
    table_byte_lanes();
    ce_crossings();
    ce_sweeps();
    ce_moving_threshold();
    ce_beyond_16_bits();
    ce_core_reset(0);
    ce_core_reset(1);
    ce_lite_reset();
    check_quiet_registers("CE threshold end");
  endtask

  task automatic finish_test();
    wait_idle();
    for (int k = 0; k < 64; k++) begin
      if (fetch_outstanding[k] != null) fail($sformatf("fetch of %07h on check slot %0d never returned", fetch_outstanding[k].address, k));
    end
    if (window.size() > 0) fail($sformatf("%0d reads still outstanding at the end", window.size()));
    if (axi_rvalid) fail("axi_rvalid high at the end with nothing outstanding");
    if (chk_req_valid) fail("chk_req_valid high at the end with nothing outstanding");
    report_summary();
    if (error_count == 0 && !stop_requested) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic run_one(string name);
    case (name)
      "workload": test_workload();
      "random": test_random();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "invalidate": test_invalidate();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "lite_reset": test_lite_reset();
      "protocol": test_protocol();
      "model_cases": test_model_cases();
      "review_cases": test_review_cases();
      "ce_threshold": test_ce_threshold();
      default: stop_run($sformatf("unknown test %s", name));
    endcase
    if (name == "core_reset" || name == "review_cases") read_back_cases();
    if (name == "review_cases") data_line_last();
  endtask

  function automatic longint unsigned run_seed(string name);
    longint unsigned name_key;
    name_key = 0;
    for (int i = 0; i < name.len(); i++) name_key = name_key * 131 + longint'(name[i]);
    return longint'(seed) * 64'h1_0000_0001 ^ name_key;
  endfunction

  // Between two tests of one run both resets are asserted, and the settings that tests change
  // go back to their start values.
  task automatic restart_between_tests();
    wait_idle();
    core_reset_target = 0;
    lite_reset_target = 0;
    tick(8);
    model.status.ce_timed = 0;
    phy_settings(0, 0, 0, 1, 20, 1, 20);
    fetch_ready_percent = 100;
    fetch_hold = 0;
    rready_percent = 100;
    rready_hold_low = 0;
    rready_toggle = 0;
    front_gap_percent = 0;
    front_pause = 0;
    lite_ready_percent = 80;
    lite_hold_low = 0;
    update_delay = 0;
    writer_w_hold = 0;
    test_mode = 1'b0;
  endtask

  // A run may name several tests, separated by commas. Each later one starts from both resets,
  // with the generator seeded from its own name, so that it draws as it does alone.
  task automatic run_test();
    string names [$];
    int start;
    longint unsigned rng_seed;
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i > 0) begin
        restart_between_tests();
        rng_seed = run_seed(names[i]);
        rng = new(rng_seed);
      end
      run_one(names[i]);
    end
    finish_test();
  endtask

  // START
  initial begin
    string period_text;
    longint unsigned rng_seed;

    period_ns = 7.52;
    if ($value$plusargs("period_ns=%s", period_text)) period_ns = period_text.atoreal();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    // The seed goes through a variable, because Verilator 5.046 passed new() the same value for
    // every seed when the function call was its argument.
    rng_seed = run_seed(test_name);
    rng = new(rng_seed);
    model = new(64'h1ECC_0000 + longint'(seed), 64);
    max_cycles = 200000;
    window_depth = 64;

    cycle = 0;
    error_count = 0;
    stop_requested = 0;
    core_reset_target = 0;
    lite_reset_target = 0;
    core_assert_cycle = 3;
    core_rise_cycle = -1;
    lite_assert_cycle = 5;
    lite_rise_cycle = -1;
    core_low_first.push_back(0);
    core_low_last.push_back(32'h7FFF_FFFF);
    lite_low_edges = 0;
    update_delay = 0;
    front_write_hold = 1;
    writer_w_hold = 0;
    writer_first_cycle = -1;
    writer_complete_cycle = -1;
    writer_errors = 0;
    reader_ar_cycle = -1;
    reader_errors = 0;
    stale_from_cycle = 0;
    accept_deadline = 0;
    lite_hold_low = 0;
    lite_edges_after_rise = 0;
    lite_double = 0;
    lite_en_last = 0;
    lite_edge = 0;
    presented = null;
    front_pause = 0;
    front_gap_percent = 0;
    next_slot = 0;
    request_number = 0;
    table_en_seen = 0;
    table_en_grace = -1;
    table_pending = 0;
    write_current = null;
    write_count = 0;
    phy_current = null;
    phy_beat = 0;
    phy_settings(0, 0, 0, 1, 20, 1, 20);
    stray_count = 0;
    beats_sent = 0;
    drop_cycle = -1;
    fetch_ready_percent = 100;
    fetch_hold = 0;
    fetch_total = 0;
    fetch_waiting = 0;
    r_beat = 0;
    rready_percent = 100;
    rready_hold_low = 0;
    rready_toggle = 0;
    last_rready_low = -1;
    last_rvalid_low = -1;
    ce_event_cycle = -1;
    ce_event_count = 0;
    ce_events_before = 0;
    clear_with_event = 0;
    threshold_up_with_event = 0;
    threshold_down_with_event = 0;
    w1c_with_event = 0;
    w1c_after_event = 0;
    last_first_cycle = -1;
    r_waiting = 0;
    last_progress_cycle = 0;
    max_latency = 0;
    latency_lines = 0;
    retired_count = 0;
    max_window = 0;
    beat_count = 0;
    event_count = 0;
    writer_start = 0;
    writer_busy = 0;
    writer_b_waiting = 0;
    reader_start = 0;
    reader_busy = 0;
    reader_lost = 0;
    reader_r_waiting = 0;
    lite_ready_percent = 80;
    for (int k = 0; k < 64; k++) begin
      fetch_outstanding[k] = null;
      slot_owner[k] = null;
      slot_copy[k] = null;
      slot_stale_cycle[k] = -1;
      slot_release_cycle[k] = -1;
    end
    $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      cycle_loop();
      run_test();
    join_none
  end

endmodule
