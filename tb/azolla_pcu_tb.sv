// Azolla-PCU top-level testbench

`timescale 1ns/1ps

module azolla_pcu_tb;

  // Limits
  localparam int PATCH_LATENCY_MAX = 36;
  localparam int PIPELINE_LATENCY = 27;
  localparam int RESET_BACKLOG_LIMIT = 7;
  localparam int RECORD_LATENCY_MAX = 5;
  localparam int RECORD_LATENCY = 4;
  localparam int HEADER_QUEUE_DEPTH = 64;
  localparam int PATCHES_MAX = 1024;
  localparam int SETS_MAX = 4;
  localparam longint WATCHDOG_CYCLES = 40000;
  localparam longint STALL_CYCLES = 3000;
  localparam int TRAIL_UNSET = -1000;

  // Ring map
  localparam logic [2:0] NODE_ID = 3'd5;
  localparam logic [2:0] OTHER_NODE_ID = 3'd2;
  localparam logic [12:0] STATUS = 13'h000;
  localparam logic [12:0] VIEW_SX = 13'h010;
  localparam logic [12:0] VIEW_SY = 13'h011;
  localparam logic [12:0] VIEW_OX = 13'h012;
  localparam logic [12:0] VIEW_OY = 13'h013;
  localparam logic [12:0] FACTOR_K = 13'h014;
  localparam logic [12:0] CONFIG_COMMIT = 13'h015;
  localparam logic [12:0] BACKLOG_LIMIT = 13'h016;
  localparam logic [12:0] COEF_DATA0 = 13'h020;
  localparam logic [12:0] COEF_DATA1 = 13'h021;
  localparam logic [12:0] COEF_DATA2 = 13'h022;
  localparam logic [12:0] COEF_WRITE = 13'h023;
  localparam logic [12:0] UNMAPPED = 13'h005;
  localparam logic [12:0] NEAR_BACKLOG_LIMIT = 13'h036;
  localparam logic [12:0] NEAR_CONFIG_COMMIT = 13'h035;
  localparam int COMMIT_PENDING = 1;

  // Margins of the bench
  // A coefficient write acts within one ring cycle and six clk cycles of the ring edge that takes it, which
  // comes at most one ring cycle after the bench drives it.
  localparam longint COEF_WRITE_REACH = 16;
  // Clk-domain writes land a few cycles after the ring edge that takes them, so wait well past that.
  localparam int WRITE_SETTLE_CYCLES = 20;
  // A point 0 accepted this long before a commit is driven has issued, with its backlog, before the copy.
  localparam longint COMMIT_MARGIN_CYCLES = 16;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_ring_n = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;
  logic pt_valid = 1'b0;
  logic pt_ready;
  logic [31:0] pt_x = '0;
  logic [31:0] pt_y = '0;
  logic [31:0] pt_z = '0;
  logic [31:0] pt_w = '0;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [9:0] hdr_id = '0;
  logic [127:0] hdr_edge = '0;
  logic [63:0] hdr_inside = '0;
  logic [31:0] hdr_bound = '0;
  logic st_valid;
  logic [9:0] st_id;
  logic st_survive;
  logic rec_req_valid = 1'b0;
  logic rec_req_ready;
  logic [9:0] rec_req_id = '0;
  logic rec_rsp_valid;
  logic [63:0] rec_rsp_data;
  logic ring_in_valid = 1'b0;
  logic ring_in_write = 1'b0;
  logic [15:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_write;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [2:0] ring_node_id = NODE_ID;

  azolla_pcu dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .rst_ring_n(rst_ring_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pt_valid(pt_valid),
    .pt_ready(pt_ready),
    .pt_x(pt_x),
    .pt_y(pt_y),
    .pt_z(pt_z),
    .pt_w(pt_w),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_id(hdr_id),
    .hdr_edge(hdr_edge),
    .hdr_inside(hdr_inside),
    .hdr_bound(hdr_bound),
    .st_valid(st_valid),
    .st_id(st_id),
    .st_survive(st_survive),
    .rec_req_valid(rec_req_valid),
    .rec_req_ready(rec_req_ready),
    .rec_req_id(rec_req_id),
    .rec_rsp_valid(rec_rsp_valid),
    .rec_rsp_data(rec_rsp_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_write(ring_in_write),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_write(ring_out_write),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id)
  );

  // Case data
  logic [127:0] point_mem [0:PATCHES_MAX*9-1];
  logic [95:0] scale_mem [0:7];
  logic [233:0] header_mem [0:PATCHES_MAX-1];
  logic [259:0] expect_mem [0:PATCHES_MAX-1];
  logic [31:0] config_mem [0:65];
  logic [67:0] coef_mem [0:255];
  string test = "";
  string tests [$];
  int patch_count = 0;
  int set_count = 0;
  int mark = 0;
  int pair_count = 0;
  int table_mark = 0;
  int table_entry = 0;

  // Clocks
  real period = 1.0;
  real ring_period = 4.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    ring_period = 4.0 * period;
    fork
      forever #(period / 2.0) clk = ~clk;
      begin
        #(0.37 * period);
        forever #(ring_period / 2.0) ring_clk = ~ring_clk;
      end
    join
  end

  // Edge counters
  longint cycle = 0;
  longint run_start = 0;
  int edges_in_reset = 0;
  int edges_since_release = 0;
  longint ring_cycle = 0;
  int ring_edges_in_reset = 0;
  int ring_edges_since_release = 0;
  bit clk_armed = 1'b0;
  bit ring_armed = 1'b0;

  // Count assertions, so that a reset pulse with no clock edge inside still counts at the next edge
  int clk_resets = 0;
  int clk_resets_seen = 0;
  int ring_resets = 0;
  int ring_resets_seen = 0;

  always @(negedge rst_n)
    clk_resets++;

  always @(negedge rst_ring_n)
    ring_resets++;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_resets_seen <= clk_resets;
    if (!rst_n || clk_resets != clk_resets_seen) begin
      edges_in_reset <= edges_in_reset + 1;
      edges_since_release <= rst_n ? 1 : 0;
    end else begin
      edges_in_reset <= 0;
      if (edges_since_release < 1000)
        edges_since_release <= edges_since_release + 1;
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_resets_seen <= ring_resets;
    if (!rst_ring_n || ring_resets != ring_resets_seen) begin
      ring_edges_in_reset <= ring_edges_in_reset + 1;
      ring_edges_since_release <= rst_ring_n ? 1 : 0;
    end else begin
      ring_edges_in_reset <= 0;
      if (ring_edges_since_release < 1000)
        ring_edges_since_release <= ring_edges_since_release + 1;
    end
  end

  // Knobs
  typedef enum {HEADERS_LEAD, HEADERS_TRAIL} header_policy_t;
  int point_end = 0;
  int point_gap_percent = 0;
  int point_drop_percent = 0;
  int pause_after_ninth = 0;
  int pause_plan_start = -1;
  int pause_plan_end = -1;
  header_policy_t header_policy = HEADERS_LEAD;
  int header_end = 0;
  int header_gap_percent = 0;
  int header_trail_min = 0;
  int header_trail_max = 0;
  int header_delay_max = 0;
  bit header_force = 1'b0;
  int request_gap_percent = 0;
  int request_delay_max = 8;
  int request_extra_percent = 0;
  bit request_force = 1'b0;
  int ring_gap_percent = 0;

  // Patch bookkeeping
  longint point0_cycle [PATCHES_MAX];
  longint ninth_cycle [PATCHES_MAX];
  longint header_cycle [PATCHES_MAX];
  longint status_cycle [PATCHES_MAX];
  bit point0_done [PATCHES_MAX];
  bit ninth_done [PATCHES_MAX];
  bit header_done [PATCHES_MAX];
  bit status_done [PATCHES_MAX];
  bit read_done [PATCHES_MAX];
  bit flushed [PATCHES_MAX];
  int ninth_limit [PATCHES_MAX];
  logic [3:0] match_mask [PATCHES_MAX];
  logic [63:0] observed_record [PATCHES_MAX];
  logic [63:0] response_data [PATCHES_MAX];
  bit response_done [PATCHES_MAX];
  bit set_order_restart [PATCHES_MAX];
  int scale_probe = -1;
  string scale_probe_text = "";
  int status_queue [$];

  // Record bookkeeping by ID (-1 never written, -2 unknown after a reset)
  int id_current [1024];
  int id_previous [1024];
  longint id_written [1024];
  longint recent_status [$];

  // Requests
  typedef struct {
    int id;
    longint not_before;
  } request_t;
  typedef struct {
    int id;
    longint accepted;
  } pending_t;
  request_t request_todo [$];
  pending_t request_pending [$];
  int request_current = 0;
  int known_ids [$];

  // Ring packets
  typedef struct {
    bit valid;
    bit write;
    logic [15:0] addr;
    logic [31:0] data;
    int tag;
    int commit;
    bit forwarded;
  } packet_t;
  packet_t ring_queue [$];
  packet_t ring_current;
  packet_t ring_previous;
  bit ring_junk = 1'b0;
  int ring_sent = 0;
  int ring_checked = 0;
  int status_tag_next = 0;
  int status_tag_done = 0;
  logic [31:0] status_word = '0;

  // Configuration sets in use
  longint commit_driven [SETS_MAX];
  longint commit_done [SETS_MAX];
  bit commit_driven_valid [SETS_MAX];
  bit commit_done_valid [SETS_MAX];

  // Agent state
  int point_next = 0;
  bit point_taken = 1'b0;
  int pause_left = 0;
  bit pause_armed = 1'b0;
  int header_next = 0;
  bit header_taken = 1'b0;
  int header_wait = -1;
  int header_trail = TRAIL_UNSET;
  bit request_taken = 1'b0;
  int resume_patch = 0;
  bit reset_flushed = 1'b0;
  int headers_held = 0;

  // Results and evidence
  int errors = 0;
  int patch_latency_max = 0;
  int record_latency_max = 0;
  int statuses_seen = 0;
  int responses_seen = 0;
  int collisions_seen = 0;
  int old_at_boundary = 0;
  int new_at_boundary = 0;
  int ninth_waits = 0;
  int backlog_stalls = 0;
  bit pending_seen = 1'b0;
  longint last_progress = 0;
  longint window_start = -1;
  longint window_end = -1;
  int window_points = 0;
  bit window_broken = 1'b0;
  real window_start_ns = 0.0;
  real window_end_ns = 0.0;
  logic [10:0] status_last = '0;
  logic [63:0] response_last = '0;
  bit status_hold_armed = 1'b0;
  bit response_hold_armed = 1'b0;
  bit check_first_access = 1'b0;
  bit first_point_open = 1'b0;
  bit first_header_open = 1'b0;
  bit first_request_open = 1'b0;
  longint low_request_ready [$];

  // Backlog limit in force and its checks
  int limit_high = RESET_BACKLOG_LIMIT;
  int limit_watch = -1;
  int watch_accepts = 0;
  int watch_offered = 0;
  longint last_accept = -10;
  int raised_latency_max = 0;
  int raised_patches = 0;
  bit raised_bound = 1'b0;
  int over_rule = 0;
  int over_rule_excess = 0;
  string over_rule_text = "";
  longint coef_write_cycles [$];

  // Field access
  function automatic logic [9:0] header_id(int n);
    return header_mem[n][233:224];
  endfunction

  function automatic logic [63:0] expected_record(int n, int set);
    return expect_mem[n][64*set +: 64];
  endfunction

  function automatic logic [3:0] allowed_sets(int n);
    return expect_mem[n][259:256];
  endfunction

  function automatic logic [31:0] set_word(int set, int field);
    return config_mem[2 + 5*set + field];
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit in_clk_reset_window();
    return !rst_n || clk_resets != clk_resets_seen || edges_since_release < 2;
  endfunction

  // Point sender
  function automatic void drive_points();
    if (pt_valid && !point_taken) begin
      if (chance(point_drop_percent) && !check_first_access)
        pt_valid = 1'b0;
      else
        {pt_x, pt_y, pt_z, pt_w} = point_mem[point_next];
      return;
    end
    point_taken = 1'b0;
    if (pause_left > 0) begin
      pause_left--;
      pt_valid = 1'b0;
      return;
    end
    if (point_next < point_end && !chance(point_gap_percent)) begin
      pt_valid = 1'b1;
      {pt_x, pt_y, pt_z, pt_w} = point_mem[point_next];
    end else begin
      pt_valid = 1'b0;
      {pt_x, pt_y, pt_z, pt_w} = {$urandom, $urandom, $urandom, $urandom};
    end
  endfunction

  function automatic void sample_points();
    int n;
    if (!pt_valid)
      return;
    n = point_next / 9;
    if (limit_watch >= 0)
      watch_offered++;

    // Count stalls that neither a reset nor a missing header explains
    if (!pt_ready && !in_clk_reset_window()) begin
      if (point_next % 9 == 8 && !(header_done[n] && header_cycle[n] < cycle))
        ninth_waits++;
      else if (header_policy == HEADERS_LEAD)
        backlog_stalls++;
    end
    if (!pt_ready)
      return;
    if (in_clk_reset_window())
      fail("point accepted while the clk domain is in reset");

    if (point_next % 9 == 0) begin
      point0_cycle[n] = cycle;
      point0_done[n] = 1'b1;
    end
    if (point_next % 9 == 8) begin
      if (!header_done[n] || header_cycle[n] >= cycle)
        fail($sformatf("ninth point of patch %0d accepted before its header", n));
      ninth_cycle[n] = cycle;
      ninth_done[n] = 1'b1;
      ninth_limit[n] = limit_high;
      if (pause_armed) begin
        pause_left = pause_after_ninth;
        pause_armed = 1'b0;
      end
    end

    // Pause after point n mod 9 of patch n, for 1 to 10 cycles in turn
    if (n >= pause_plan_start && n < pause_plan_end && point_next % 9 == (n - pause_plan_start) % 9)
      pause_left = 1 + (n - pause_plan_start) / 9 % 10;

    // Hold the backlog rule for a limit of 0 or 1
    if (limit_watch == 0)
      fail("point accepted with BACKLOG_LIMIT 0");
    if (limit_watch == 1 && last_accept == cycle - 1)
      fail("points accepted in two cycles in a row with BACKLOG_LIMIT 1");
    watch_accepts++;
    last_accept = cycle;
    if (cycle >= window_start && cycle < window_end)
      window_points++;
    point_next++;
    point_taken = 1'b1;
    last_progress = cycle;
  endfunction

  // Header sender
  function automatic bit header_eligible();
    if (header_next >= header_end)
      return 1'b0;
    if (header_force || header_policy == HEADERS_LEAD)
      return 1'b1;
    if (header_wait < 0) begin
      if (header_trail == TRAIL_UNSET)
        header_trail = header_trail_min + int'($urandom_range(header_trail_max - header_trail_min, 0));
      if (point_next < 9*header_next + header_trail)
        return 1'b0;
      header_wait = $urandom_range(header_delay_max, 0);
    end
    if (header_wait > 0) begin
      header_wait--;
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void drive_headers();
    if (hdr_valid && !header_taken) begin
      {hdr_id, hdr_bound, hdr_inside, hdr_edge} = header_mem[header_next];
      return;
    end
    header_taken = 1'b0;
    if (header_eligible() && !chance(header_gap_percent)) begin
      hdr_valid = 1'b1;
      {hdr_id, hdr_bound, hdr_inside, hdr_edge} = header_mem[header_next];
    end else begin
      hdr_valid = 1'b0;
      {hdr_id, hdr_bound, hdr_inside, hdr_edge} = 234'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                                                         $urandom, $urandom});
    end
  endfunction

  function automatic void sample_headers();
    if (!hdr_valid || !hdr_ready)
      return;
    if (in_clk_reset_window())
      fail("header accepted while the clk domain is in reset");
    header_cycle[header_next] = cycle;
    header_done[header_next] = 1'b1;
    status_queue.push_back(header_next);
    header_next++;
    header_taken = 1'b1;
    header_wait = -1;
    header_trail = TRAIL_UNSET;
    headers_held++;
    last_progress = cycle;
  endfunction

  // Leave a patch under a raised limit out of the latency figure, and hold it to the point backlog rule only
  // in a run that sets raised_bound. The 36-cycle bound is given for the reset limit only, and with a deep
  // backlog in the queue SRAM the issue stage can idle for a cycle while points wait.
  function automatic void note_raised_latency(int n);
    int latency;
    int bound;
    latency = int'(cycle - ninth_cycle[n]);
    raised_patches++;
    if (latency > raised_latency_max)
      raised_latency_max = latency;

    // Hold the point backlog rule where a run asks for it: the ninth point waits for the backlog below the
    // limit, one cycle in the queue SRAM and one cycle for each coefficient write in its wait
    bound = PIPELINE_LATENCY + ninth_limit[n] + 1 + coef_writes_between(ninth_cycle[n] - COEF_WRITE_REACH, cycle);
    if (raised_bound && latency > bound) begin
      if (over_rule == 0 || latency - bound > over_rule_excess) begin
        over_rule_excess = latency - bound;
        over_rule_text = $sformatf("patch %0d (ID %0d) took %0d cycles where the rule gives %0d", n, header_id(n),
                                   latency, bound);
      end
      over_rule++;
    end
  endfunction

  // Coefficient writes driven on the ring in a span of clk cycles
  function automatic int coef_writes_between(longint first, longint last);
    int count = 0;
    foreach (coef_write_cycles[i])
      if (coef_write_cycles[i] >= first && coef_write_cycles[i] <= last)
        count++;
    return count;
  endfunction

  // Status monitor
  function automatic void sample_status();
    int n;
    int id;
    int latency;
    if (!st_valid)
      return;
    if (status_queue.size() == 0) begin
      fail($sformatf("st_valid with ID %0d and no patch outstanding", st_id));
      return;
    end
    n = status_queue.pop_front();
    id = int'(header_id(n));
    statuses_seen++;
    headers_held--;
    last_progress = cycle;

    if (st_id !== id[9:0])
      fail($sformatf("patch %0d: st_id %0d, expected %0d", n, st_id, id));
    if (st_survive !== expected_record(n, 0)[60])
      fail($sformatf("patch %0d (ID %0d): st_survive %0d, expected %0d", n, id, st_survive,
                     expected_record(n, 0)[60]));
    if (!ninth_done[n]) begin
      fail($sformatf("patch %0d: status before its ninth point", n));
    end else if (ninth_limit[n] > RESET_BACKLOG_LIMIT) begin
      note_raised_latency(n);
    end else begin
      latency = int'(cycle - ninth_cycle[n]);
      if (latency > patch_latency_max)
        patch_latency_max = latency;
      if (latency > PATCH_LATENCY_MAX)
        fail($sformatf("patch %0d (ID %0d): latency %0d cycles, limit %0d", n, id, latency, PATCH_LATENCY_MAX));
    end
    status_cycle[n] = cycle;
    status_done[n] = 1'b1;

    // Track the record that the SRAM now holds
    id_previous[id] = id_current[id];
    id_current[id] = n;
    id_written[id] = cycle;
    if (id_previous[id] == -1)
      known_ids.push_back(id);
    recent_status.push_back(cycle);
    if (recent_status.size() > 16)
      void'(recent_status.pop_front());
    request_todo.push_back('{id, cycle + longint'($urandom_range(request_delay_max, 0))});
  endfunction

  function automatic bit status_between(longint first, longint last);
    foreach (recent_status[i])
      if (recent_status[i] >= first && recent_status[i] <= last)
        return 1'b1;
    return 1'b0;
  endfunction

  // Record requester
  function automatic int pick_request();
    int id;
    while (request_todo.size() > 0 && request_todo[0].not_before <= cycle) begin
      id = request_todo[0].id;
      if (id_current[id] >= 0)
        return id;
      void'(request_todo.pop_front());
    end
    if (known_ids.size() > 0 && (request_force || chance(request_extra_percent))) begin
      id = known_ids[$urandom_range(known_ids.size() - 1, 0)];
      if (id_current[id] >= 0) begin
        request_todo.push_front('{id, cycle});
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void drive_requests();
    int id;
    if (rec_req_valid && !request_taken) begin
      rec_req_id = request_current[9:0];
      return;
    end
    request_taken = 1'b0;
    id = -1;
    if (!chance(request_gap_percent) || request_force)
      id = pick_request();
    if (id >= 0) begin
      request_current = id;
      rec_req_valid = 1'b1;
      rec_req_id = id[9:0];
    end else begin
      rec_req_valid = 1'b0;
      rec_req_id = 10'($urandom);
    end
  endfunction

  function automatic void sample_requests();
    if (!rec_req_valid)
      return;
    if (!rec_req_ready) begin
      if (!in_clk_reset_window())
        low_request_ready.push_back(cycle);
      return;
    end
    if (in_clk_reset_window())
      fail("record request accepted while the clk domain is in reset");
    if (request_todo.size() > 0 && request_todo[0].id == request_current)
      void'(request_todo.pop_front());
    request_pending.push_back('{request_current, cycle});
    request_taken = 1'b1;
    last_progress = cycle;
  endfunction

  function automatic logic [3:0] matching_sets(int n, logic [63:0] data);
    logic [3:0] matched = '0;
    for (int set = 0; set < set_count; set++)
      if (allowed_sets(n)[set] && expected_record(n, set) === data)
        matched[set] = 1'b1;
    return matched;
  endfunction

  function automatic void sample_responses();
    pending_t request;
    int latency;
    int n;
    logic [3:0] matched;
    string expected;
    if (!rec_rsp_valid)
      return;
    if (request_pending.size() == 0) begin
      fail("rec_rsp_valid with no request outstanding");
      return;
    end
    request = request_pending.pop_front();
    responses_seen++;
    last_progress = cycle;

    // Latency, with one collision allowed
    latency = int'(cycle - request.accepted);
    if (latency > record_latency_max)
      record_latency_max = latency;
    if (latency > RECORD_LATENCY_MAX || latency < RECORD_LATENCY)
      fail($sformatf("record request for ID %0d: latency %0d cycles, expected %0d or %0d", request.id, latency,
                     RECORD_LATENCY, RECORD_LATENCY_MAX));
    else if (latency == RECORD_LATENCY_MAX && !status_between(request.accepted, request.accepted + 3))
      fail($sformatf("record request for ID %0d took %0d cycles with no record write to meet", request.id,
                     latency));
    if (latency == RECORD_LATENCY_MAX)
      collisions_seen++;

    // Old or new record by the cycle of the write
    if (id_written[request.id] <= request.accepted + 3) begin
      n = id_current[request.id];
      if (id_written[request.id] == request.accepted + 3)
        new_at_boundary++;
    end else begin
      n = id_previous[request.id];
      if (id_written[request.id] == request.accepted + 4)
        old_at_boundary++;
    end
    if (n < 0) begin
      fail($sformatf("bench read ID %0d, whose record is unknown", request.id));
      return;
    end
    response_data[n] = rec_rsp_data;
    response_done[n] = 1'b1;
    if (n == scale_probe) begin
      check_scale();
      scale_probe = -1;
    end
    matched = matching_sets(n, rec_rsp_data);
    if (matched == '0) begin
      expected = "";
      for (int set = 0; set < set_count; set++)
        if (allowed_sets(n)[set])
          expected = {expected, $sformatf(" set %0d %h", set, expected_record(n, set))};
      for (int set = 0; set < set_count; set++)
        if (expected_record(n, set) === rec_rsp_data)
          expected = {expected, $sformatf(", and it is the record under set %0d", set)};
      fail($sformatf("record of ID %0d (patch %0d, request in cycle %0d) is %h, expected%s", request.id, n,
                     request.accepted, rec_rsp_data, expected));
      return;
    end
    if (read_done[n] && (match_mask[n] & matched) == '0)
      fail($sformatf("patch %0d read back with two configuration sets", n));
    match_mask[n] = read_done[n] ? (match_mask[n] & matched) : matched;
    observed_record[n] = rec_rsp_data;
    read_done[n] = 1'b1;
  endfunction

  // Reset rules of the clk ports
  function automatic void flush_clk_domain();
    foreach (status_queue[i]) begin
      id_current[header_id(status_queue[i])] = -2;
      id_previous[header_id(status_queue[i])] = -2;
    end
    status_queue.delete();
    headers_held = 0;
    foreach (request_pending[i])
      request_todo.push_back('{request_pending[i].id, cycle});
    request_pending.delete();
    for (int n = 0; n < patch_count; n++) begin
      if (n < resume_patch && !status_done[n])
        flushed[n] = 1'b1;
      if (n >= resume_patch) begin
        header_done[n] = 1'b0;
        point0_done[n] = 1'b0;
        ninth_done[n] = 1'b0;
      end
    end
    limit_high = RESET_BACKLOG_LIMIT;
    reset_flushed = 1'b1;
  endfunction

  function automatic void check_clk_reset();
    if (in_clk_reset_window() && (pt_ready || hdr_ready || rec_req_ready))
      fail($sformatf("ready high in reset: pt_ready %0d hdr_ready %0d rec_req_ready %0d", pt_ready, hdr_ready,
                     rec_req_ready));
    // The last clk edge fell in a reset, or came after a pulse with no edge inside
    if (edges_in_reset >= 1) begin
      if (st_valid || rec_rsp_valid)
        fail("st_valid or rec_rsp_valid high after the first edge of a reset");
      if (!reset_flushed)
        flush_clk_domain();
      status_hold_armed = 1'b0;
      response_hold_armed = 1'b0;
    end else begin
      reset_flushed = 1'b0;
    end
  endfunction

  // First access on each port after a reset
  function automatic void check_first_accesses();
    if (!check_first_access || in_clk_reset_window())
      return;
    if (first_point_open && pt_ready) begin
      if (!pt_valid)
        fail("bench offered no point in the first cycle of pt_ready");
      $display("[%0d] first point after reset accepted, %0d cycles after release", cycle, edges_since_release);
      first_point_open = 1'b0;
    end
    if (first_header_open && hdr_ready) begin
      if (!hdr_valid)
        fail("bench offered no header in the first cycle of hdr_ready");
      $display("[%0d] first header after reset accepted, %0d cycles after release", cycle, edges_since_release);
      first_header_open = 1'b0;
    end
    if (first_request_open && rec_req_ready) begin
      if (!rec_req_valid)
        fail("bench offered no record request in the first cycle of rec_req_ready");
      $display("[%0d] first record request after reset accepted, %0d cycles after release", cycle,
               edges_since_release);
      first_request_open = 1'b0;
    end
    if (!first_point_open && !first_header_open && !first_request_open)
      check_first_access = 1'b0;
  endfunction

  // Ready rules outside reset
  bit header_ready_low_before;

  function automatic void check_ready_rules();
    longint low;
    if (in_clk_reset_window())
      return;
    // Allow one low cycle for a header SRAM refill, never two in a row
    if (!hdr_ready && headers_held <= HEADER_QUEUE_DEPTH - 3 && edges_since_release > 8) begin
      if (headers_held < 3)
        fail($sformatf("hdr_ready low with %0d headers held", headers_held));
      if (header_ready_low_before)
        fail($sformatf("hdr_ready low two cycles in a row with %0d headers held", headers_held));
    end
    header_ready_low_before = !hdr_ready && edges_since_release > 8;

    // Judge rec_req_ready two cycles late, once the record writes around it are known
    while (low_request_ready.size() > 0 && low_request_ready[0] <= cycle - 2) begin
      low = low_request_ready.pop_front();
      if (low > cycle - 8 && !status_between(low - 3, low + 1) && edges_since_release > 8)
        fail($sformatf("rec_req_ready low in cycle %0d with no record write near it", low));
    end
  endfunction

  // Outputs that hold while their valid is low
  function automatic void check_holds();
    if (in_clk_reset_window())
      return;
    if (status_hold_armed && !st_valid && {st_id, st_survive} !== status_last)
      fail("st_id or st_survive changed while st_valid was low");
    if (response_hold_armed && !rec_rsp_valid && rec_rsp_data !== response_last)
      fail("rec_rsp_data changed while rec_rsp_valid was low");
    status_last = {st_id, st_survive};
    response_last = rec_rsp_data;
    status_hold_armed = 1'b1;
    response_hold_armed = 1'b1;
  endfunction

  // Throughput window
  function automatic void sample_window();
    if (cycle == window_start)
      window_start_ns = $realtime - 0.8 * period;
    if (cycle == window_end)
      window_end_ns = $realtime - 0.8 * period;
    if (cycle >= window_start && cycle < window_end && !pt_valid)
      window_broken = 1'b1;
  endfunction

  function automatic void sample_clk();
    if (!clk_armed)
      return;
    check_clk_reset();
    check_first_accesses();
    sample_headers();
    sample_points();
    sample_status();
    sample_requests();
    sample_responses();
    check_ready_rules();
    check_holds();
    sample_window();
  endfunction

  // Clk agents
  initial begin
    forever begin
      @(posedge clk);
      #(0.2 * period);
      drive_points();
      drive_headers();
      drive_requests();
      #(0.6 * period);
      sample_clk();
    end
  end

  // Ring master
  function automatic void drive_ring();
    ring_previous = ring_current;
    ring_current = '{default: '0};
    if (!rst_ring_n) begin
      if (ring_junk) begin
        ring_current.valid = 1'b1;
        ring_current.write = 1'b1;
        ring_current.addr = {NODE_ID, ($urandom_range(1, 0) == 1) ? CONFIG_COMMIT : VIEW_SX};
        ring_current.data = 32'h7FC00000;
      end
    end else if (ring_edges_since_release >= 2 && ring_queue.size() > 0 && !chance(ring_gap_percent)) begin
      ring_current = ring_queue.pop_front();
      ring_current.valid = 1'b1;
      ring_current.forwarded = 1'b1;
      ring_sent++;
      if (ring_current.commit > 0) begin
        commit_driven[ring_current.commit] = cycle;
        commit_driven_valid[ring_current.commit] = 1'b1;
      end
      if (ring_current.write && ring_current.addr == {NODE_ID, BACKLOG_LIMIT} &&
          int'(ring_current.data[7:0]) > limit_high)
        limit_high = int'(ring_current.data[7:0]);
      if (ring_current.write && ring_current.addr == {NODE_ID, COEF_WRITE})
        coef_write_cycles.push_back(cycle);
    end
    ring_in_valid = ring_current.valid;
    if (ring_current.valid) begin
      ring_in_write = ring_current.write;
      ring_in_addr = ring_current.addr;
      ring_in_data = ring_current.data;
    end else begin
      ring_in_write = 1'($urandom);
      ring_in_addr = 16'($urandom);
      ring_in_data = $urandom;
    end
  endfunction

  function automatic void sample_ring();
    bit status_read;
    if (!ring_armed)
      return;
    if (ring_edges_in_reset >= 1) begin
      if (ring_out_valid)
        fail("ring_out_valid high while the ring node is in reset");
      return;
    end

    // The node may drop its output as the reset is asserted
    if (!rst_ring_n && !ring_out_valid)
      return;
    if (ring_out_valid !== (ring_previous.valid && ring_previous.forwarded)) begin
      fail($sformatf("ring_out_valid %0d, expected %0d", ring_out_valid,
                     ring_previous.valid && ring_previous.forwarded));
      return;
    end
    if (!ring_out_valid)
      return;
    ring_checked++;
    last_progress = cycle;
    if (ring_out_write !== ring_previous.write || ring_out_addr !== ring_previous.addr)
      fail($sformatf("ring packet %h forwarded as write %0d address %h", ring_previous.addr, ring_out_write,
                     ring_out_addr));
    status_read = !ring_previous.write && ring_previous.addr == {NODE_ID, STATUS};
    if (status_read) begin
      status_word = ring_out_data;
      if (ring_out_data[31:3] !== '0)
        fail($sformatf("status word %h has bits above 2 set", ring_out_data));
      status_tag_done = ring_previous.tag;
    end else if (ring_out_data !== ring_previous.data) begin
      fail($sformatf("ring packet to %h forwarded with data %h, sent %h", ring_previous.addr, ring_out_data,
                     ring_previous.data));
    end
  endfunction

  initial begin
    forever begin
      @(posedge ring_clk);
      #(0.2 * ring_period);
      drive_ring();
      #(0.6 * ring_period);
      sample_ring();
    end
  end

  // Ring tasks
  task automatic ring_packet(bit write, logic [15:0] addr, logic [31:0] data, int commit = 0);
    packet_t packet;
    packet = '{default: '0};
    packet.write = write;
    packet.addr = addr;
    packet.data = data;
    packet.commit = commit;
    ring_queue.push_back(packet);
  endtask

  task automatic ring_write(logic [12:0] local_addr, logic [31:0] data);
    ring_packet(1'b1, {NODE_ID, local_addr}, data);
  endtask

  task automatic ring_commit(int set);
    ring_packet(1'b1, {NODE_ID, CONFIG_COMMIT}, 32'h1, set);
  endtask

  task automatic ring_flush();
    while (ring_queue.size() > 0 || ring_checked < ring_sent || ring_current.valid)
      wait_ring_cycles(1);
  endtask

  task automatic read_status(output logic [31:0] word);
    packet_t packet;
    packet = '{default: '0};
    packet.addr = {NODE_ID, STATUS};
    packet.data = $urandom;
    packet.tag = ++status_tag_next;
    ring_queue.push_back(packet);
    while (status_tag_done != packet.tag)
      wait_ring_cycles(1);
    word = status_word;
  endtask

  task automatic expect_status(logic [2:0] expected, string when);
    logic [31:0] word;
    read_status(word);
    if (word !== {29'b0, expected})
      fail($sformatf("STATUS %h %s, expected %h", word, when, expected));
  endtask

  task automatic write_set(int set);
    ring_write(VIEW_SX, set_word(set, 0));
    ring_write(VIEW_SY, set_word(set, 1));
    ring_write(VIEW_OX, set_word(set, 2));
    ring_write(VIEW_OY, set_word(set, 3));
    ring_write(FACTOR_K, set_word(set, 4));
  endtask

  task automatic rewrite_coefficient(int index);
    ring_write(COEF_DATA0, coef_mem[index][31:0]);
    ring_write(COEF_DATA1, coef_mem[index][63:32]);
    ring_write(COEF_DATA2, {28'b0, coef_mem[index][67:64]});
    ring_write(COEF_WRITE, index);
  endtask

  task automatic wait_commit(int set);
    logic [31:0] word;
    wait_ring_cycles(6);
    for (int poll = 0; poll < 100; poll++) begin
      read_status(word);
      if (!word[COMMIT_PENDING])
        break;
      pending_seen = 1'b1;
    end
    if (word[COMMIT_PENDING])
      fail($sformatf("COMMIT_PENDING still set 100 reads after commit %0d", set));
    commit_done[set] = cycle;
    commit_done_valid[set] = 1'b1;
  endtask

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
    #(0.5 * period);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    #(0.5 * ring_period);
  endtask

  task automatic wait_points(int count);
    while (point_next < count)
      wait_cycles(1);
  endtask

  task automatic wait_statuses(int count);
    while (statuses_seen < count)
      wait_cycles(1);
  endtask

  task automatic drain();
    while (status_queue.size() > 0 || point_next < point_end || header_next < header_end)
      wait_cycles(1);
    while (request_todo.size() > 0 || request_pending.size() > 0 || rec_req_valid)
      wait_cycles(1);
    wait_cycles(8);
  endtask

  // Start of every run
  task automatic load_case();
    string prefix;
    prefix = {"tests/cases/", test};
    $readmemh({prefix, "_points.hex"}, point_mem);
    $readmemh({prefix, "_headers.hex"}, header_mem);
    $readmemh({prefix, "_expect.hex"}, expect_mem);
    $readmemh({prefix, "_config.hex"}, config_mem);
    $readmemh("tests/cases/coef_table.hex", coef_mem);
    patch_count = int'(config_mem[0]);
    set_count = int'(config_mem[1]);
    mark = int'(config_mem[22]);
    pair_count = int'(config_mem[23]);
    table_mark = int'(config_mem[64]);
    table_entry = int'(config_mem[65]);
    if (patch_count < 1 || patch_count > PATCHES_MAX || set_count < 1 || set_count > SETS_MAX)
      fail($sformatf("case files for %s hold %0d patches and %0d sets", test, patch_count, set_count));
    $display("[%0d] %s: %0d patches, %0d configuration sets", cycle, test, patch_count, set_count);
  endtask

  task automatic clear_bookkeeping();
    for (int n = 0; n < PATCHES_MAX; n++) begin
      point0_cycle[n] = 0;
      ninth_cycle[n] = 0;
      header_cycle[n] = 0;
      status_cycle[n] = 0;
      point0_done[n] = 1'b0;
      ninth_done[n] = 1'b0;
      header_done[n] = 1'b0;
      status_done[n] = 1'b0;
      read_done[n] = 1'b0;
      flushed[n] = 1'b0;
      ninth_limit[n] = RESET_BACKLOG_LIMIT;
      match_mask[n] = '0;
      observed_record[n] = '0;
      response_data[n] = '0;
      response_done[n] = 1'b0;
      set_order_restart[n] = 1'b0;
    end
    for (int id = 0; id < 1024; id++) begin
      id_current[id] = -1;
      id_previous[id] = -1;
      id_written[id] = 0;
    end
    for (int set = 0; set < SETS_MAX; set++) begin
      commit_driven[set] = 0;
      commit_done[set] = 0;
      commit_driven_valid[set] = 1'b0;
      commit_done_valid[set] = 1'b0;
    end
    ring_current = '{default: '0};
    ring_previous = '{default: '0};
  endtask

  task automatic start_up();
    // Hold both resets from time zero
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    clk_armed = 1'b1;
    ring_armed = 1'b1;
    wait_ring_cycles(1);
    rst_ring_n = 1'b1;
    wait_cycles(3);
    rst_n = 1'b1;
    wait_ring_cycles(4);

    // Load the coefficient table
    $display("[%0d] loading the coefficient table, 1024 ring writes", cycle);
    for (int index = 0; index < 256; index++)
      rewrite_coefficient(index);
    ring_flush();
    $display("[%0d] coefficient table loaded", cycle);

    // Commit set 0
    write_set(0);
    ring_commit(0);
    ring_flush();
    wait_commit(0);
    wait_cycles(WRITE_SETTLE_CYCLES);
    expect_status(3'b000, "after start-up");
    $display("[%0d] configuration set 0 committed", cycle);
  endtask

  task automatic start_traffic();
    point_end = 9 * patch_count;
    header_end = patch_count;
  endtask

  // Runs
  task automatic run_workload();
    int entry;
    request_extra_percent = 20;
    start_traffic();
    wait_points(9 * 12);
    window_start = cycle + 1;
    window_end = window_start + 2000;
    $display("[%0d] steady window opens", cycle);

    // Rewrite one entry with its own value, so only the bubble shows
    wait_cycles(800);
    entry = int'(point_mem[point_next][22:15]);
    rewrite_coefficient(entry);
    $display("[%0d] coefficient entry %0d rewritten", cycle, entry);
    while (cycle <= window_end)
      wait_cycles(1);
    $display("[%0d] steady window closes", cycle);
    if (window_broken)
      fail("pt_valid dropped inside the steady window");
    if (window_points != int'(window_end - window_start))
      fail($sformatf("%0d points accepted in the %0d-cycle steady window, expected one a cycle", window_points,
                     window_end - window_start));
    drain();
  endtask

  task automatic run_stalls();
    logic [31:0] word;
    point_gap_percent = 25;
    point_drop_percent = 10;
    header_policy = HEADERS_TRAIL;
    header_trail_min = -30;
    header_trail_max = 8;
    header_delay_max = 12;
    header_gap_percent = 20;
    request_gap_percent = 30;
    request_delay_max = 30;
    request_extra_percent = 30;
    ring_gap_percent = 30;
    start_traffic();
    for (int step = 0; step < 4; step++) begin
      wait_points(9 * (20 + 25 * step));
      rewrite_coefficient(int'(point_mem[point_next][22:15]));
      ring_packet(1'b1, {OTHER_NODE_ID, VIEW_SX}, 32'h7FC00000);
      ring_write(BACKLOG_LIMIT, 32'd7);
      ring_write(NEAR_BACKLOG_LIMIT, 32'd0);
      ring_packet(1'b0, {NODE_ID, UNMAPPED}, $urandom);
      read_status(word);
      if (word !== '0)
        fail($sformatf("STATUS %h in traffic, expected 0", word));
      $display("[%0d] ring traffic %0d done, %0d statuses", cycle, step, statuses_seen);
    end
    drain();
  endtask

  task automatic run_reset_clk();
    logic [31:0] word;
    request_extra_percent = 20;
    point_gap_percent = 5;
    header_policy = HEADERS_TRAIL;
    header_trail_min = -18;
    header_trail_max = -9;
    start_traffic();
    wait_points(9 * mark);

    // Raise every valid and keep it high
    point_gap_percent = 0;
    header_force = 1'b1;
    request_force = 1'b1;
    wait_cycles(2);

    // Reset the clk domain just after the ring takes the last write, so the writes sit in the crossing FIFO
    write_set(1);
    ring_write(BACKLOG_LIMIT, 32'd7);
    while (ring_queue.size() > 0 || !ring_current.valid)
      wait_ring_cycles(1);
    @(posedge ring_clk);
    wait_cycles(1);
    if (!(pt_valid && hdr_valid && rec_req_valid))
      fail($sformatf("bench could not raise every valid before the reset: pt_valid %0d hdr_valid %0d rec_req_valid %0d",
                     pt_valid, hdr_valid, rec_req_valid));
    resume_patch = point_next / 9 + 1;
    rst_n = 1'b0;
    commit_driven[2] = cycle;
    commit_driven_valid[2] = 1'b1;
    $display("[%0d] rst_n asserted in patch %0d at point %0d, with writes queued", cycle, resume_patch - 1,
             point_next % 9);
    point_next = 9 * resume_patch;
    header_next = resume_patch;
    header_wait = -1;
    header_trail = TRAIL_UNSET;
    ring_flush();

    // Writes in reset are dropped and flagged
    wait_ring_cycles(5);
    ring_write(VIEW_SX, 32'h7FC00000);
    ring_commit(0);
    ring_flush();
    wait_ring_cycles(2);
    expect_status(3'b101, "with rst_n asserted after a dropped write");
    wait_cycles(5);

    // Release with every sender waiting
    check_first_access = 1'b1;
    first_point_open = 1'b1;
    first_header_open = 1'b1;
    first_request_open = 1'b1;
    rst_n = 1'b1;
    commit_done[2] = cycle;
    commit_done_valid[2] = 1'b1;
    $display("[%0d] rst_n released", cycle);
    wait_cycles(12);
    header_force = 1'b0;
    request_force = 1'b0;
    if (check_first_access)
      fail("a port did not raise its ready within 12 cycles of the reset release");

    // Clear the sticky bit and read it back in the next ring cycle
    wait_ring_cycles(4);
    expect_status(3'b100, "after the reset");
    ring_write(STATUS, 32'h4);
    read_status(word);
    if (word !== '0)
      fail($sformatf("STATUS %h right after clearing WRITE_DROPPED", word));

    // Commit set 3 in traffic, and stop at the table mark
    point_end = 9 * table_mark;
    header_end = table_mark;
    wait_points(9 * (resume_patch + 10));
    write_set(3);
    ring_commit(3);
    ring_flush();
    wait_commit(3);
    drain();

    // Write one entry from the staging register, which the reset cleared, with no patch in flight
    ring_write(COEF_WRITE, table_entry);
    ring_flush();
    wait_cycles(WRITE_SETTLE_CYCLES);
    $display("[%0d] coefficient entry %0d cleared from the staging register after the reset", cycle, table_entry);
    start_traffic();
    drain();
  endtask

  task automatic run_reset_ring();
    request_extra_percent = 20;
    start_traffic();
    wait_points(9 * mark);

    // Reset the ring with writes still in the crossing FIFO
    ring_write(VIEW_SX, set_word(2, 0));
    ring_write(VIEW_SY, set_word(2, 1));
    ring_write(VIEW_OX, set_word(2, 2));
    ring_flush();
    @(posedge ring_clk);
    #(0.4 * ring_period);
    rst_ring_n = 1'b0;
    ring_junk = 1'b1;
    $display("[%0d] rst_ring_n asserted with writes in the crossing FIFO", cycle);
    wait_ring_cycles(5);
    ring_junk = 1'b0;
    wait_ring_cycles(1);
    rst_ring_n = 1'b1;
    $display("[%0d] rst_ring_n released", cycle);

    // The first packet after the reset is the new x scale
    write_set(1);
    ring_flush();
    expect_status(3'b000, "after the ring reset");
    ring_commit(1);
    ring_flush();
    wait_commit(1);
    drain();
  endtask

  task automatic run_special();
    point_gap_percent = 10;
    request_extra_percent = 10;
    start_traffic();
    drain();
  endtask

  task automatic run_saturate();
    request_extra_percent = 10;
    point_end = 9 * mark;
    header_end = mark;
    drain();

    // Commit set 1 with no patch in flight
    write_set(1);
    ring_commit(1);
    ring_flush();
    wait_commit(1);
    wait_cycles(WRITE_SETTLE_CYCLES);
    $display("[%0d] offsets turned round by set 1", cycle);
    start_traffic();
    drain();
  endtask

  task automatic run_shared_edges();
    point_gap_percent = 5;
    request_extra_percent = 10;
    point_end = 9 * mark;
    header_end = mark;
    drain();

    // Commit the fine set with no patch in flight
    write_set(1);
    ring_commit(1);
    ring_flush();
    wait_commit(1);
    wait_cycles(WRITE_SETTLE_CYCLES);
    $display("[%0d] fine set committed, one code step is about 2/256 pixel", cycle);
    start_traffic();
    drain();
  endtask

  task automatic run_record_collide();
    int settle;
    int other;
    int latency;
    longint expected_status;

    // Write sixteen IDs one patch at a time, and learn the latency with empty queues
    header_end = mark;
    for (int n = 0; n < mark; n++) begin
      point_end = 9 * (n + 1);
      wait_statuses(n + 1);
      wait_cycles(6);
    end
    latency = int'(status_cycle[mark - 1] - ninth_cycle[mark - 1]);
    $display("[%0d] isolated patch latency %0d cycles", cycle, latency);
    drain();

    // Rewrite each ID with requests on either side of its status
    for (int n = mark; n < 2 * mark; n++) begin
      header_end = n + 1;
      point_end = 9 * (n + 1);
      while (!ninth_done[n])
        wait_cycles(1);
      expected_status = ninth_cycle[n] + longint'(latency);
      other = -1;
      for (int m = 0; m < mark; m++)
        if (header_id(m) != header_id(n) && header_id(m)[9:8] == header_id(n)[9:8])
          other = int'(header_id(m));
      for (int offset = -7; offset <= 2; offset++)
        request_todo.push_back('{(n % 2 == 1 && offset == -3 && other >= 0) ? other : int'(header_id(n)),
                                 expected_status + longint'(offset)});
      wait_statuses(n + 1);
      drain();
    end
    $display("[%0d] collisions: %0d, old record at s-4: %0d, new record at s-3: %0d", cycle, collisions_seen,
             old_at_boundary, new_at_boundary);
    if (old_at_boundary == 0 || new_at_boundary == 0 || collisions_seen == 0)
      fail("requests did not meet the record writes as planned");

    // Hold the headers until the ninth point waits, then send four in a row
    header_end = 2 * mark;
    point_end = 9 * patch_count;
    settle = 0;
    while (settle < 6) begin
      wait_cycles(1);
      settle = (pt_valid && !pt_ready && point_next == 9 * 2 * mark + 8) ? settle + 1 : 0;
    end
    header_end = 2 * mark + 4;
    wait_cycles(8);
    for (int n = 2 * mark + 1; n < 2 * mark + 4; n++)
      if (header_cycle[n] != header_cycle[n - 1] + 1)
        fail($sformatf("header %0d accepted in cycle %0d, not right after header %0d", n, header_cycle[n], n - 1));
    header_end = patch_count;
    drain();
  endtask

  task automatic run_ring_config();
    logic [31:0] word;
    header_policy = HEADERS_TRAIL;
    header_trail_min = 2;
    header_trail_max = 2;
    request_extra_percent = 20;
    start_traffic();

    // Hold the header of a patch that uses set 0
    wait_points(9 * mark + 1);
    header_end = mark;
    write_set(1);
    ring_commit(1);

    // Start set 2 while set 0 is still busy, mixed with packets the node must pass on
    ring_write(VIEW_SX, set_word(2, 0));
    ring_write(VIEW_SY, set_word(2, 1));
    ring_packet(1'b1, {OTHER_NODE_ID, VIEW_SX}, 32'h7FC00000);
    ring_packet(1'b1, {OTHER_NODE_ID, CONFIG_COMMIT}, 32'h1);
    ring_packet(1'b0, {NODE_ID, UNMAPPED}, 32'h1234_5678);
    ring_packet(1'b0, {NODE_ID, VIEW_SX}, 32'h8765_4321);
    ring_packet(1'b0, {OTHER_NODE_ID, STATUS}, 32'h0BAD_CAFE);
    ring_write(VIEW_OX, set_word(2, 2));
    ring_commit(2);
    ring_flush();
    for (int poll = 0; poll < 20 && !pending_seen; poll++) begin
      read_status(word);
      pending_seen = word[COMMIT_PENDING];
    end
    if (!pending_seen)
      fail("COMMIT_PENDING not seen while set 0 is busy");

    // Shadow writes and a second commit join the waiting copy
    ring_write(VIEW_OY, set_word(2, 3));
    ring_write(FACTOR_K, set_word(2, 4));
    ring_commit(2);
    rewrite_coefficient(int'(point_mem[9 * mark][22:15]));
    ring_flush();
    wait_cycles(WRITE_SETTLE_CYCLES);
    read_status(word);
    if (!word[COMMIT_PENDING])
      fail("commit finished while a patch of the target bank was still in flight");
    $display("[%0d] commit of set 2 waits for patch %0d, releasing its header", cycle, mark);
    header_end = patch_count;
    wait_commit(2);
    commit_done[1] = commit_done[2];
    commit_done_valid[1] = 1'b1;

    // Set 3, with one register written twice and coefficient rewrites in traffic
    wait_points(9 * 60);
    for (int step = 0; step < 4; step++)
      rewrite_coefficient(int'(point_mem[point_next + 9 * step][22:15]));
    ring_write(FACTOR_K, set_word(3, 4) ^ 32'h0555);
    ring_write(NEAR_CONFIG_COMMIT, 32'h1);
    write_set(3);
    ring_commit(3);
    ring_flush();
    wait_commit(3);
    drain();
  endtask

  task automatic run_late_headers();
    header_policy = HEADERS_TRAIL;
    header_trail_min = 5;
    header_trail_max = 8;
    header_delay_max = 30;
    request_extra_percent = 10;
    start_traffic();
    drain();
    $display("[%0d] %0d cycles of ninth points waiting for a header", cycle, ninth_waits);
    if (ninth_waits < 20)
      fail("too few ninth points waited for their header");
  endtask

  // Queue traffic steps: the limit, the patch that ends each step, the longest burst and gap
  localparam int QUEUE_STEPS = 4;
  localparam int QUEUE_LIMITS [QUEUE_STEPS] = '{9, 10, 12, 40};
  localparam int QUEUE_ENDS [QUEUE_STEPS] = '{160, 190, 290, 350};
  localparam int QUEUE_BURSTS [QUEUE_STEPS] = '{4, 2, 14, 40};
  localparam int QUEUE_GAPS [QUEUE_STEPS] = '{4, 12, 40, 30};

  task automatic run_pause();
    int entry;
    request_extra_percent = 10;
    start_traffic();
    for (int step = 0; step < 3; step++) begin
      wait_points(9 * (10 + 30 * step));
      if (step == 1)
        ring_write(BACKLOG_LIMIT, 32'd2);

      // Stall the issue stage with coefficient writes of one entry, then pause after a ninth point
      entry = int'(point_mem[point_next][22:15]);
      rewrite_coefficient(entry);
      repeat (16)
        ring_write(COEF_WRITE, entry);
      while (ring_queue.size() > 6)
        wait_cycles(1);
      pause_after_ninth = 10 + 15 * step;
      pause_armed = 1'b1;
      ring_flush();
      if (step == 1)
        ring_write(BACKLOG_LIMIT, 32'd7);
      $display("[%0d] backlog burst %0d done, %0d stalled cycles so far", cycle, step, backlog_stalls);
    end

    // Short pauses on patches of both parities
    for (int step = 0; step < 6; step++) begin
      wait_points(9 * (95 + 3 * step));
      pause_after_ninth = 1 + step;
      pause_armed = 1'b1;
    end

    // Stop the stream with a limit of 0, then pass one point in two with a limit of 1
    wait_points(9 * 122 + 4);
    check_limit(0, 40);
    check_limit(1, 60);

    // Raise the limit so that backlogs fill the buffer words and spill into the queue SRAM. Each
    // coefficient write costs one issue cycle, so a burst of them builds the backlog, and pauses of
    // 1 to 10 cycles after every point index drain it.
    entry = int'(point_mem[point_next][22:15]);
    rewrite_coefficient(entry);
    for (int step = 0; step < QUEUE_STEPS; step++) begin
      ring_write(BACKLOG_LIMIT, QUEUE_LIMITS[step]);
      if (step == 2) begin
        pause_plan_start = point_next / 9 + 1;
        pause_plan_end = pause_plan_start + 90;
      end
      while (point_next < 9 * QUEUE_ENDS[step]) begin
        repeat ($urandom_range(QUEUE_BURSTS[step], 1))
          ring_write(COEF_WRITE, entry);
        ring_flush();
        wait_cycles($urandom_range(QUEUE_GAPS[step], 0));
      end
      $display("[%0d] queue traffic under BACKLOG_LIMIT %0d done", cycle, QUEUE_LIMITS[step]);
    end
    ring_write(BACKLOG_LIMIT, RESET_BACKLOG_LIMIT);
    ring_flush();
    drain();
    limit_high = RESET_BACKLOG_LIMIT;
    $display("%0d patches under a raised limit, latency up to %0d cycles, not held to a bound", raised_patches,
             raised_latency_max);
    if (backlog_stalls == 0)
      fail("the backlog limit was never reached");
  endtask

  task automatic check_limit(int limit, int cycles);
    ring_write(BACKLOG_LIMIT, limit);
    ring_flush();
    wait_cycles(WRITE_SETTLE_CYCLES);
    watch_accepts = 0;
    watch_offered = 0;
    limit_watch = limit;
    wait_cycles(cycles);
    limit_watch = -1;
    $display("[%0d] BACKLOG_LIMIT %0d: %0d points accepted in %0d cycles", cycle, limit, watch_accepts, cycles);
    if (watch_offered < cycles / 2)
      fail($sformatf("bench offered points in only %0d cycles of the BACKLOG_LIMIT %0d check", watch_offered, limit));
    if (limit > 0 && watch_accepts < cycles / 3)
      fail($sformatf("only %0d points accepted in %0d cycles with BACKLOG_LIMIT %0d", watch_accepts, cycles, limit));
  endtask

  task automatic run_back_to_back();
    request_extra_percent = 20;
    start_traffic();

    // Commit set 1 alone, so that set 2 goes to the bank of set 0
    wait_points(9 * 12);
    write_set(1);
    ring_commit(1);
    ring_flush();
    wait_commit(1);

    // Commit set 3 right behind set 2, so that it must wait for the patches of set 1 in flight
    wait_points(9 * 30);
    write_set(2);
    ring_commit(2);
    ring_write(FACTOR_K, set_word(3, 4));
    ring_commit(3);
    ring_flush();
    wait_commit(3);
    $display("[%0d] sets 2 and 3 committed back to back", cycle);
    drain();
  endtask

  // Reset pulses with no edge of ring_clk inside: 24 on rst_ring_n alone (part A), then 24 on rst_n alone (part B)
  localparam int PULSES = 24;
  localparam int SCALES = 8;

  // Find the VIEW_SX write whose record the probe patch of part A returned, which must be write 8, or write 7
  // if 8 was lost to the reset
  function automatic void check_scale();
    int write = 0;
    for (int index = 1; index <= SCALES; index++)
      if (response_data[scale_probe] === scale_mem[index - 1][63:0])
        write = index;
    if (write == 0)
      fail($sformatf("%s: patch %0d record %h is from none of the %0d VIEW_SX writes", scale_probe_text, scale_probe,
                     response_data[scale_probe], SCALES));
    else if (write < SCALES - 1)
      fail($sformatf("%s: VIEW_SX write %0d of %0d in use, expected write %0d or %0d", scale_probe_text, write, SCALES,
                     SCALES, SCALES - 1));
    else
      $display("[%0d] %s: VIEW_SX write %0d in use", cycle, scale_probe_text, write);
  endfunction

  // Send the next few patches, and wait for their statuses and records
  task automatic send_patches(int count);
    point_end = point_next + 9 * count;
    header_end = header_next + count;
    drain();
  endtask

  // Expect a status word of zero, and clear WRITE_DROPPED if it is set, so that each pulse is judged alone
  task automatic expect_clear_status(string when);
    logic [31:0] word;
    read_status(word);
    if (word !== '0) begin
      fail($sformatf("STATUS %h %s, expected 0", word, when));
      ring_write(STATUS, 32'h4);
      ring_flush();
    end
  endtask

  task automatic pulse_ring_reset(int pulse);
    real offset;
    real width;
    int n;

    // Commit the start-up scale, so that a lost commit later shows as none of the eight writes
    ring_write(VIEW_SX, set_word(0, 0));
    ring_write(CONFIG_COMMIT, 32'h1);
    ring_flush();
    wait_commit(0);

    // Shift the FIFO slots that the eight writes take by rewriting y scale
    repeat (pulse % SCALES)
      ring_write(VIEW_SY, set_word(0, 1));
    for (int index = 0; index < SCALES; index++)
      ring_write(VIEW_SX, scale_mem[index][95:64]);
    while (ring_queue.size() > 0 || !ring_current.valid)
      wait_ring_cycles(1);

    // Pulse after the edge that takes the eighth write, 0.1 to 1.7 ns later and 0.1 to 1.5 ns wide
    offset = 0.1 + 0.2 * (pulse % 9);
    width = 0.1 + 0.1 * ((7 * pulse) % 15);
    @(posedge ring_clk);
    #(offset * period);
    rst_ring_n = 1'b0;
    #(width * period);
    rst_ring_n = 1'b1;

    // Commit six ring cycles later, and check that this write was neither dropped nor flagged
    wait_ring_cycles(6);
    ring_write(CONFIG_COMMIT, 32'h1);
    ring_flush();
    wait_commit(0);
    expect_clear_status($sformatf("after pulse A%0d and the commit that followed it", pulse));

    // One patch shows the x scale in use, judged as its record arrives
    n = point_next / 9;
    set_order_restart[n] = 1'b1;
    scale_probe = n;
    scale_probe_text = $sformatf("pulse A%0d, %.1f ns after the edge and %.1f ns wide", pulse, offset, width);
    send_patches(1);
    if (scale_probe >= 0)
      fail($sformatf("%s: no record read for patch %0d", scale_probe_text, n));
  endtask

  task automatic pulse_clk_reset(int pulse);
    real offset;
    real width;
    int first;
    int span;
    string text;

    // Commit set 0 and a limit of 1, and show both in use with one patch
    write_set(0);
    ring_write(CONFIG_COMMIT, 32'h1);
    ring_write(BACKLOG_LIMIT, 32'd1);
    ring_flush();
    wait_commit(0);
    wait_cycles(WRITE_SETTLE_CYCLES);
    expect_clear_status($sformatf("before pulse B%0d, after the writes that followed the last reset", pulse));
    set_order_restart[point_next / 9] = 1'b1;
    limit_watch = 1;
    send_patches(1);
    limit_watch = -1;

    // Pulse inside one high phase of ring_clk, 0.1 to 0.8 ns after its rising edge and 0.2 to 1.0 ns wide
    offset = 0.1 + 0.1 * (pulse % 8);
    width = 0.2 + 0.1 * ((5 * pulse) % 9);
    first = point_next / 9;
    resume_patch = first;
    @(posedge ring_clk);
    #(offset * period);
    rst_n = 1'b0;
    #(width * period);
    rst_n = 1'b1;

    // Offer four patches, a header and a record request from the first cycle after the reset
    check_first_access = 1'b1;
    first_point_open = 1'b1;
    first_header_open = 1'b1;
    first_request_open = 1'b1;
    request_force = 1'b1;
    point_end = 9 * (first + 4);
    header_end = first + 4;
    wait_cycles(12);
    request_force = 1'b0;
    if (check_first_access)
      fail($sformatf("pulse B%0d: a port did not raise its ready within 12 cycles of the reset release", pulse));
    drain();

    // BACKLOG_LIMIT is back at 7, so no point waits, and every patch uses the reset values
    text = $sformatf("pulse B%0d, %.1f ns after the ring edge and %.1f ns wide", pulse, offset, width);
    span = int'(ninth_cycle[first + 3] - point0_cycle[first]) + 1;
    if (span != 36)
      fail($sformatf("%s: 36 points took %0d cycles after the reset, expected 36 at BACKLOG_LIMIT %0d", text, span,
                     RESET_BACKLOG_LIMIT));
    for (int n = first; n < first + 4; n++)
      if (response_done[n] && response_data[n] === expected_record(n, 0))
        fail($sformatf("%s: patch %0d used the viewport committed before the reset", text, n));
    $display("[%0d] %s: 36 points in %0d cycles", cycle, text, span);
  endtask

  task automatic run_reset_pulse();
    $readmemh({"tests/cases/", test, "_scales.hex"}, scale_mem);
    for (int pulse = 0; pulse < PULSES; pulse++)
      pulse_ring_reset(pulse);
    for (int pulse = 0; pulse < PULSES; pulse++)
      pulse_clk_reset(pulse);

    // The writes after the last pulse set no sticky bit
    write_set(0);
    ring_write(CONFIG_COMMIT, 32'h1);
    ring_flush();
    wait_commit(0);
    expect_clear_status("after the writes that followed the last pulse");
  endtask

  // Drain at a raised limit
  localparam int DRAIN_LIMIT = 40;
  localparam int DRAIN_COEF_WRITES = 80;
  localparam int DRAIN_WINDOW_CYCLES = 2000;

  task automatic run_drain();
    int entry;
    int stalls;
    raised_bound = 1'b1;
    request_extra_percent = 10;
    ring_write(BACKLOG_LIMIT, DRAIN_LIMIT);
    ring_flush();
    wait_cycles(WRITE_SETTLE_CYCLES);
    start_traffic();
    wait_points(9 * 4);

    // Fill the backlog to the limit with coefficient writes of an entry's own value, one a ring cycle
    entry = int'(point_mem[point_next][22:15]);
    ring_write(COEF_DATA0, coef_mem[entry][31:0]);
    ring_write(COEF_DATA1, coef_mem[entry][63:32]);
    ring_write(COEF_DATA2, {28'b0, coef_mem[entry][67:64]});
    repeat (DRAIN_COEF_WRITES)
      ring_write(COEF_WRITE, entry);
    ring_flush();
    wait_cycles(WRITE_SETTLE_CYCLES);
    stalls = backlog_stalls;
    $display("[%0d] %0d coefficient writes of entry %0d done, pt_ready low for the backlog in %0d cycles", cycle,
             DRAIN_COEF_WRITES, entry, stalls);
    if (stalls == 0)
      fail($sformatf("the backlog never reached BACKLOG_LIMIT %0d", DRAIN_LIMIT));

    // Count the points taken in a window with no ring write and a point offered in every cycle
    window_start = cycle + 1;
    window_end = window_start + DRAIN_WINDOW_CYCLES;
    $display("[%0d] drain window opens", cycle);
    while (cycle <= window_end) begin
      wait_cycles(100);
      $display("[%0d] %0d points taken in the window so far", cycle, window_points);
    end
    $display("[%0d] drain window closes: %0d points taken in %0d cycles", cycle, window_points, DRAIN_WINDOW_CYCLES);
    if (window_broken)
      fail("pt_valid dropped inside the drain window");
    if (window_points != DRAIN_WINDOW_CYCLES)
      fail($sformatf("%0d points taken in the %0d-cycle drain window under BACKLOG_LIMIT %0d, expected one a cycle",
                     window_points, DRAIN_WINDOW_CYCLES, DRAIN_LIMIT));
    drain();
    $display("%0d patches under BACKLOG_LIMIT %0d, latency up to %0d cycles", raised_patches, DRAIN_LIMIT,
             raised_latency_max);
    if (over_rule > 0)
      fail($sformatf("%0d of %0d patches under BACKLOG_LIMIT %0d break the point backlog rule, by up to %0d: %s",
                     over_rule, raised_patches, DRAIN_LIMIT, over_rule_excess, over_rule_text));
  endtask

  // Checks at the end of a run
  task automatic final_checks();
    int current;
    int chosen;
    int usage [SETS_MAX];
    logic [63:0] first;
    logic [63:0] second;
    int a;
    int b;
    int edge_a;
    int edge_b;
    for (int set = 0; set < SETS_MAX; set++)
      usage[set] = 0;
    current = 0;
    for (int n = 0; n < patch_count; n++) begin
      if (flushed[n])
        continue;
      if (!status_done[n]) begin
        fail($sformatf("patch %0d never reported", n));
        continue;
      end
      if (!read_done[n]) begin
        fail($sformatf("record of patch %0d never read", n));
        continue;
      end

      // One whole set, switched in order, and in a new order from a patch that a run marks
      if (set_order_restart[n])
        current = 0;
      chosen = -1;
      for (int set = SETS_MAX - 1; set >= current; set--)
        if (match_mask[n][set])
          chosen = set;
      if (chosen < 0) begin
        fail($sformatf("patch %0d matches sets %b, below set %0d of an earlier patch", n, match_mask[n], current));
        continue;
      end
      current = chosen;
      usage[chosen]++;
      for (int set = 1; set < SETS_MAX; set++) begin
        if (commit_driven_valid[set] && point0_cycle[n] + COMMIT_MARGIN_CYCLES < commit_driven[set] &&
            (match_mask[n] & ((4'b1 << set) - 1)) == '0)
          fail($sformatf("patch %0d uses set %0d before it was committed", n, chosen));
        if (commit_done_valid[set] && point0_cycle[n] > commit_done[set] && (match_mask[n] >> set) == '0)
          fail($sformatf("patch %0d uses set %0d after set %0d was committed", n, chosen, set));
      end
    end
    $display("patches by set: %0d %0d %0d %0d", usage[0], usage[1], usage[2], usage[3]);
    if ((test == "ring_config" || test == "back_to_back") && (usage[1] == 0 || usage[2] == 0 || usage[3] == 0))
      fail("a committed set was used by no patch");

    // Shared edges carry one code
    for (int pair = 0; pair < pair_count; pair++) begin
      a = int'(config_mem[24 + pair][31:20]);
      edge_a = int'(config_mem[24 + pair][19:16]);
      b = int'(config_mem[24 + pair][15:4]);
      edge_b = int'(config_mem[24 + pair][3:0]);
      first = observed_record[a];
      second = observed_record[b];
      if (first[10*edge_a +: 10] !== second[10*edge_b +: 10])
        fail($sformatf("patches %0d and %0d differ on their shared edge: %0d and %0d", a, b, first[10*edge_a +: 10],
                       second[10*edge_b +: 10]));
    end
    if (pair_count > 0)
      $display("%0d shared edges compared", pair_count);
  endtask

  // Watchdog
  initial begin
    forever begin
      wait_cycles(100);
      if (cycle - run_start > WATCHDOG_CYCLES) begin
        $display("BENCH FAIL: watchdog, %0d cycles in %s", cycle - run_start, test);
        $finish;
      end
      if (clk_armed && cycle - last_progress > STALL_CYCLES) begin
        $display("BENCH FAIL: no progress since cycle %0d (points %0d, headers %0d, statuses %0d)", last_progress,
                 point_next, header_next, statuses_seen);
        $finish;
      end
    end
  end

  // Bench state that a run changes, back to its start for the next run in the list
  task automatic clear_run_state();
    point_end = 0;
    point_gap_percent = 0;
    point_drop_percent = 0;
    pause_after_ninth = 0;
    pause_plan_start = -1;
    pause_plan_end = -1;
    header_policy = HEADERS_LEAD;
    header_end = 0;
    header_gap_percent = 0;
    header_trail_min = 0;
    header_trail_max = 0;
    header_delay_max = 0;
    header_force = 1'b0;
    request_gap_percent = 0;
    request_delay_max = 8;
    request_extra_percent = 0;
    request_force = 1'b0;
    ring_gap_percent = 0;
    status_queue.delete();
    recent_status.delete();
    request_todo.delete();
    request_pending.delete();
    request_current = 0;
    known_ids.delete();
    ring_queue.delete();
    ring_junk = 1'b0;
    ring_sent = 0;
    ring_checked = 0;
    point_next = 0;
    point_taken = 1'b0;
    pause_left = 0;
    pause_armed = 1'b0;
    header_next = 0;
    header_taken = 1'b0;
    header_wait = -1;
    header_trail = TRAIL_UNSET;
    request_taken = 1'b0;
    resume_patch = 0;
    reset_flushed = 1'b0;
    headers_held = 0;
    statuses_seen = 0;
    responses_seen = 0;
    collisions_seen = 0;
    old_at_boundary = 0;
    new_at_boundary = 0;
    ninth_waits = 0;
    backlog_stalls = 0;
    pending_seen = 1'b0;
    window_start = -1;
    window_end = -1;
    window_points = 0;
    window_broken = 1'b0;
    status_hold_armed = 1'b0;
    response_hold_armed = 1'b0;
    check_first_access = 1'b0;
    first_point_open = 1'b0;
    first_header_open = 1'b0;
    first_request_open = 1'b0;
    low_request_ready.delete();
    header_ready_low_before = 1'b0;
    limit_high = RESET_BACKLOG_LIMIT;
    limit_watch = -1;
    watch_accepts = 0;
    watch_offered = 0;
    last_accept = -10;
    raised_latency_max = 0;
    raised_patches = 0;
    raised_bound = 1'b0;
    scale_probe = -1;
    over_rule = 0;
    over_rule_excess = 0;
    over_rule_text = "";
    coef_write_cycles.delete();
  endtask

  // Split +test=NAME,NAME into runs that follow one another, each from its own start-up
  function automatic void read_tests();
    string list;
    int from;
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    from = 0;
    for (int index = 0; index <= list.len(); index++)
      if (index == list.len() || list[index] == ",") begin
        tests.push_back(list.substr(from, index - 1));
        from = index + 1;
      end
  endfunction

  initial begin
    int seed;
    read_tests();
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    foreach (tests[index]) begin
      test = tests[index];

      // Disarm the monitors while the next run starts from reset
      if (index > 0) begin
        ring_flush();
        clk_armed = 1'b0;
        ring_armed = 1'b0;
        clear_run_state();
      end
      clear_bookkeeping();
      load_case();
      @(posedge clk);
      run_start = cycle;
      start_up();
      last_progress = cycle;
      $display("[%0d] %s: traffic starts", cycle, test);
      case (test)
        "workload": run_workload();
        "stalls": run_stalls();
        "reset_clk": run_reset_clk();
        "reset_ring": run_reset_ring();
        "special": run_special();
        "saturate": run_saturate();
        "shared_edges": run_shared_edges();
        "record_collide": run_record_collide();
        "ring_config": run_ring_config();
        "late_headers": run_late_headers();
        "pause": run_pause();
        "back_to_back": run_back_to_back();
        "reset_pulse": run_reset_pulse();
        "drain": run_drain();
        default: fail($sformatf("no run named %s", test));
      endcase
      final_checks();
      $display("[%0d] %s: %0d statuses, %0d record reads, %0d ring packets", cycle, test, statuses_seen,
               responses_seen, ring_checked);
      if (test == "workload") begin
        $display("FIGURE points_per_kcycle %0d", window_points * 1000 / int'(window_end - window_start));
        $display("FIGURE window_start_ns %0d", $rtoi(window_start_ns + 0.999));
        $display("FIGURE window_end_ns %0d", $rtoi(window_end_ns));
      end
      if (test == "drain")
        $display("FIGURE drain_points_taken %0d", window_points);
    end

    // Report
    $display("FIGURE patch_latency_cycles %0d", patch_latency_max);
    $display("FIGURE record_latency_cycles %0d", record_latency_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
