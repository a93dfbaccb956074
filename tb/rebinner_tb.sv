`timescale 1ns/1ps

module rebinner_tb;

  import rebinner_ref_pkg::*;

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_ORIGIN = 12'h004;
  localparam logic [11:0] ADDRESS_PITCH = 12'h008;
  localparam logic [11:0] ADDRESS_SLOPE = 12'h00C;
  localparam logic [11:0] ADDRESS_COMMIT = 12'h010;
  localparam logic [11:0] ADDRESS_STATUS = 12'h014;
  localparam logic [11:0] ADDRESS_KSCALE = 12'h018;
  localparam logic [11:0] ADDRESS_SNAPSHOT = 12'h01C;
  localparam logic [11:0] ADDRESS_VIEWS = 12'h020;
  localparam logic [11:0] ADDRESS_FILL_ERRORS = 12'h024;
  localparam logic [11:0] ADDRESS_SATURATION = 12'h028;

  // The build gives the expected revision fields, so that every run of a metal change is held to its
  // own ID. A build without them fails at the start of every run.
`ifdef EXPECTED_ALL_LAYER_REVISION
  localparam int EXPECTED_ALL_LAYER = `EXPECTED_ALL_LAYER_REVISION;
`else
  localparam int EXPECTED_ALL_LAYER = -1;
`endif
`ifdef EXPECTED_METAL_REVISION
  localparam int EXPECTED_METAL = `EXPECTED_METAL_REVISION;
`else
  localparam int EXPECTED_METAL = -1;
`endif
  localparam logic [7:0] ALL_LAYER_REVISION = 8'(EXPECTED_ALL_LAYER);
  localparam logic [3:0] METAL_REVISION = 4'(EXPECTED_METAL);
  localparam logic [31:0] ID_VALUE = {16'h5242, ALL_LAYER_REVISION, METAL_REVISION, 4'(LANES)};

  localparam int STATUS_COMMIT_PENDING = 0;
  localparam int STATUS_COMMIT_REFUSED = 1;
  localparam int STATUS_PARAMS_LOST = 2;
  localparam int STATUS_SNAPSHOT_PENDING = 3;
  localparam int STATUS_CORE_IN_RESET = 4;

  // timing rules of the specification
  localparam int FIRST_ISSUE_AFTER_FULL = 2;
  localparam int READY_AFTER_RELEASE = 1;
  localparam int CAPTURE_STAGE = 6;
  localparam int SATURATION_STAGE = 17;
  localparam int HANDSHAKE_LOW_CYCLES = 2;
  localparam int REGISTER_ACK_CYCLES = 2;
  localparam int CORE_RESET_CORE_CYCLES = 24;
  localparam int CORE_RESET_CFG_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 6;

  // geometries of the power windows, the full load of record with every multiplier enabled
  localparam int FULL_LOAD_ORIGIN = 70912;
  localparam int FULL_LOAD_PITCH = 1124;
  localparam int FULL_LOAD_SLOPE = 0;
  localparam int IDLE_ORIGIN = 37376;
  localparam int IDLE_PITCH = 820;
  localparam int IDLE_SLOPE = 16;
  localparam int PARTIAL_LOAD_ORIGIN = 30208;
  localparam int PARTIAL_LOAD_PITCH = 448;
  localparam int PARTIAL_LOAD_SLOPE = 16;

  // crossing windows, wider than the synchronizers they cover
  localparam real COMMIT_ARRIVAL_NS = 100.0;
  localparam real COMMIT_CANCEL_NS = 12.0;
  localparam real ACK_RETURN_NS = 40.0;
  localparam real CORE_RESET_SEEN_NS = 25.0;
  localparam real SNAPSHOT_WINDOW_NS = 40.0;
  localparam real KSCALE_SETTLE_NS = 80.0;
  localparam real SAMPLE_LEAD_NS = 0.05;
  localparam real EDGE_CLEARANCE_NS = 0.12;

  localparam int INJECT_WRONG_HALF = 0;
  localparam int INJECT_DUPLICATE = 1;
  localparam int INJECT_SKIP = 2;

  typedef enum int {
    PATTERN_RANDOM,
    PATTERN_POSITIVE,
    PATTERN_MAXIMUM,
    PATTERN_MINIMUM,
    PATTERN_EXTREMES,
    PATTERN_SMALL,
    PATTERN_VECTORS
  } pattern_t;

  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_AFTER_VALID,
    READY_LOW
  } ready_mode_t;

  // run options
  string test_name;
  int unsigned seed = 0;
  real core_period_ns = 0.0;
  real cfg_period_ns = 0.0;
  real watchdog_ns = 0.0;
  real cfg_offset_ns = 0.0;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic cfg_rst_n = 1'b1;

  logic fill_valid [2] = '{default: '0};
  logic fill_ready [2];
  logic [127:0] fill_data [2] = '{default: '0};
  logic [8:0] fill_address [2] = '{default: '0};
  logic fill_half_select [2] = '{default: '0};

  logic out_valid;
  logic out_ready = '0;
  logic [31:0] out_data;
  logic [16:0] out_tag;

  logic reg_req = '0;
  logic reg_write = '0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic reg_ack;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  rebinner dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .dfill_valid(fill_valid[0]),
    .dfill_ready(fill_ready[0]),
    .dfill_data (fill_data[0]),
    .dfill_addr (fill_address[0]),
    .dfill_half (fill_half_select[0]),
    .cfill_valid(fill_valid[1]),
    .cfill_ready(fill_ready[1]),
    .cfill_data (fill_data[1]),
    .cfill_addr (fill_address[1]),
    .cfill_half (fill_half_select[1]),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_tag    (out_tag),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_ack    (reg_ack),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // failure and random numbers

  longint core_edge = 0;
  longint cfg_edge = 0;
  bit finished = 0;

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("BENCH FAIL %s: %s (core cycle %0d, cfg cycle %0d, %0.3f ns)",
             test_name, message, core_edge, cfg_edge, $realtime);
    $error("%s", message);
    $finish;
  endfunction

  function automatic logic [31:0] mix(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  logic [31:0] core_random_state = '0;
  logic [31:0] cfg_random_state = '0;
  logic [31:0] scenario_random_state = '0;

  function automatic logic [31:0] next_random(inout logic [31:0] state);
    state = state + 32'h9e3779b9;
    return mix(state);
  endfunction

  function automatic int core_random(int range);
    return int'(next_random(core_random_state) % range);
  endfunction

  function automatic int cfg_random(int range);
    return int'(next_random(cfg_random_state) % range);
  endfunction

  function automatic int scenario_random(int range);
    return int'(next_random(scenario_random_state) % range);
  endfunction

  // sample data, regenerated from the chunk's number wherever it is needed

  int epoch = 0;
  int pattern_percent = 0;
  pattern_t view_pattern [int];

  // saturation vectors of the python model, one position in each chunk
  typedef struct packed {
    logic [19:0] origin;
    logic [11:0] pitch;
    logic [11:0] slope;
    logic [7:0] chunk;
    logic [11:0] channel;
    logic [7:0] first_row;
    logic [11:0] n_direct;
    logic [11:0] n_conjugate;
    logic [79:0] window_direct;
    logic [79:0] window_conjugate;
    logic [31:0] data;
    logic [3:0] flags;
  } saturation_vector_t;

  int vector_index = -1;
  saturation_vector_t vector_now;
  bit vector_seen = 0;
  logic signed [15:0] vector_samples [int];

  function automatic int vector_key(int bank, int chunk, int channel, int row);
    return ((chunk * 2 + bank) * CHUNK_CHANNELS + channel) * DETECTOR_ROWS + row;
  endfunction

  function automatic pattern_t pattern_of(int chunk);
    logic [31:0] h;
    if (view_pattern.exists(chunk / CHUNKS_PER_VIEW)) begin
      return view_pattern[chunk / CHUNKS_PER_VIEW];
    end
    h = mix(seed ^ 32'h51ed270b ^ (epoch << 20) ^ chunk);
    if (int'(h % 100) >= pattern_percent) begin
      return PATTERN_RANDOM;
    end
    return pattern_t'(1 + (h >> 8) % 5);
  endfunction

  function automatic logic signed [15:0] sample_value(int bank, int chunk, int channel, int row);
    logic [31:0] h;
    h = mix(mix(seed ^ (epoch << 24) ^ (chunk << 1) ^ bank) ^ ((channel << 8) | row));
    case (pattern_of(chunk))
      PATTERN_POSITIVE: return {1'b0, h[14:0]} | 16'd1;
      PATTERN_MAXIMUM: return 16'sd32767;
      PATTERN_MINIMUM: return -16'sd32768;
      PATTERN_EXTREMES: return h[1] ? (h[0] ? 16'sd32767 : -16'sd32768) : (h[0] ? 16'sd32766 : -16'sd32767);
      PATTERN_SMALL: return 16'(signed'(h[4:0]) - 5'sd0);
      PATTERN_VECTORS: begin
        if (vector_samples.exists(vector_key(bank, chunk, channel, row))) begin
          return vector_samples[vector_key(bank, chunk, channel, row)];
        end
        return 16'sd0;
      end
      default: return h[15:0];
    endcase
  endfunction

  // rows of both views around a position, zero outside the detector
  function automatic windows_t sample_windows(coordinates_t view_coordinates, int chunk, int channel);
    windows_t window;
    int row;
    for (int v = 0; v < 2; v++) begin
      for (int w = 0; w < WINDOW_ROWS; w++) begin
        row = view_coordinates[v].n - 1 + w;
        window[v][w] = (row >= 0 && row < DETECTOR_ROWS) ? sample_value(v, chunk, channel, row) : 16'sd0;
      end
    end
    return window;
  endfunction

  function automatic logic [127:0] fill_word(int bank, int chunk, int word);
    logic [127:0] value;
    for (int i = 0; i < 8; i++) begin
      value[16*i +: 16] = sample_value(bank, chunk, word >> 4, 8 * (word & 15) + i);
    end
    return value;
  endfunction

  // core model state

  typedef struct packed {
    logic valid;
    logic last;
    logic [15:0] chunk;
    logic [31:0] number;
  } stage_t;

  typedef struct {
    int number;
    int view;
    int chunk;
    logic [16:0] tag;
    logic [31:0] data [2];
    logic [1:0][LANES-1:0] clamped;
    logic [LANES-1:0] rows_exist;
    logic [1:0][1:0][1:0] parities;
  } beat_t;

  typedef struct {
    view_params_t candidate [2];
    int candidates;
    int chosen;
    bit commit_candidate;
    real start_ns;
    longint start_edge;
    longint first_beat_edge;
    real last_issue_ns;
    real last_taken_ns;
    bit complete;
  } view_record_t;

  stage_t stage [PIPELINE_DEPTH];
  bit model_out_valid = 0;
  bit model_skid_valid = 0;
  bit model_stall = 0;
  beat_t expected [$];
  view_record_t views [int];

  bit core_in_reset = 0;
  longint core_release_edge = 0;
  int core_low_edges = 0;
  int cfg_edges_core_low = 0;
  real core_reset_assert_ns = 0.0;
  real core_reset_release_ns = 0.0;

  int fill_half [2] = '{default: 0};
  int fill_count [2][2] = '{default: '{default: 0}};
  bit half_full [2][2] = '{default: '{default: 0}};
  longint full_edge [2][2] = '{default: '{default: 0}};
  longint release_edge [2][2] = '{default: '{default: -1}};
  bit model_ready [2] = '{default: 0};
  int chunks_filled [2] = '{default: 0};
  longint first_accept_edge [2] = '{default: -1};

  int issue_chunk = 0;
  int issue_index = 0;
  longint positions_issued = 0;
  longint beats_taken = 0;

  bit core_has_params = 0;
  view_params_t core_params;
  bit commit_pending = 0;
  bit commit_in_question = 0;
  view_params_t commit_params;
  real commit_ns = 0.0;
  real commit_cancel_ns = 0.0;
  real commit_consumed_ns = 0.0;

  bit free_start = 0;
  real free_latest_ns = 0.0;
  longint free_available_edge = 0;

  real edge_ns [4096];

  // fill error events for the snapshot model
  real error_ns [2][$];
  bit error_flag_cleared_uncertain = 0;

  // clamped samples for the snapshot model, at the edge where each enters the saturation stage
  typedef struct {
    real at_ns;
    bit uncertain;
  } saturation_t;

  saturation_t saturations [LANES][$];
  bit saturation_unknown [LANES] = '{default: 0};
  longint saturation_edge = -1;
  longint saturation_number = -1;

  // views completed since power-up and since the last core reset
  int views_before_reset = 0;

  // counts for the summary, with stalls that meet the hazards of the design review
  longint beats_checked = 0;
  int views_started = 0;
  int core_resets = 0;
  int cfg_resets = 0;
  int stalls = 0;
  int stalls_octet_change = 0;
  int stalls_half_release = 0;
  int stalls_view_boundary = 0;

  // figures and scenario settings
  longint figure_latency = 0;
  longint view_first_beat_edge [int];
  int view_stalls [int];
  int boundary_offsets [5] = '{PIPELINE_DEPTH, 12, 7, 3, 0};
  int nonzero_view = -1;

  function automatic real now_ns();
    return $realtime;
  endfunction

  // commit outcome at a view start: 0 never, 1 surely, 2 either
  function automatic int commit_outcome(real start_ns);
    bit arrived_surely;
    bit may_have_arrived;
    bit cancelled_surely;
    bit may_be_cancelled;
    if (!commit_pending) begin
      return 0;
    end
    may_have_arrived = start_ns > commit_ns;
    arrived_surely = start_ns >= commit_ns + COMMIT_ARRIVAL_NS;
    may_be_cancelled = start_ns >= commit_cancel_ns;
    cancelled_surely = start_ns >= commit_cancel_ns + COMMIT_CANCEL_NS;
    if (!may_have_arrived || cancelled_surely) begin
      return 0;
    end
    if (arrived_surely && !may_be_cancelled) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic void drop_cancelled_commit(real start_ns);
    if (commit_pending && start_ns >= commit_cancel_ns + COMMIT_CANCEL_NS) begin
      commit_pending = 1'b0;
    end
  endfunction

  function automatic void consume_commit(real start_ns);
    core_params = commit_params;
    core_has_params = 1'b1;
    commit_pending = 1'b0;
    commit_in_question = 1'b0;
    commit_consumed_ns = start_ns;
  endfunction

  // decides the parameters of a view that starts at this edge; 0 holds the start
  function automatic bit start_view(int view, longint edge_number);
    view_record_t record;
    int outcome;
    real start_ns;
    start_ns = edge_ns[edge_number % 4096];
    foreach (views[v]) begin
      if (views[v].chosen < 0) begin
        fail($sformatf("view %0d starts before view %0d showed which parameter set it uses", view, v));
      end
    end
    outcome = commit_outcome(start_ns);
    record.candidates = 1;
    record.chosen = 0;
    record.commit_candidate = 1'b0;
    record.start_ns = start_ns;
    record.start_edge = edge_number;
    record.first_beat_edge = -1;
    record.complete = 1'b0;
    if (!core_has_params) begin
      if (!commit_pending || outcome == 0) begin
        drop_cancelled_commit(start_ns);
        return 1'b0;
      end
      if (outcome == 1 && !free_start) begin
        consume_commit(start_ns);
        record.candidate[0] = core_params;
        views[view] = record;
        views_started++;
        return 1'b1;
      end
      if (!free_start) begin
        free_start = 1'b1;
        free_available_edge = edge_number;
        free_latest_ns = start_ns > commit_ns + COMMIT_ARRIVAL_NS ? start_ns : commit_ns + COMMIT_ARRIVAL_NS;
      end
      return 1'b0;
    end
    record.candidate[0] = core_params;
    if (outcome == 1) begin
      consume_commit(start_ns);
      record.candidate[0] = core_params;
    end else if (outcome == 2) begin
      record.candidates = 2;
      record.candidate[1] = commit_params;
      record.chosen = -1;
      record.commit_candidate = 1'b1;
      commit_in_question = 1'b1;
    end else begin
      drop_cancelled_commit(start_ns);
    end
    views[view] = record;
    views_started++;
    return 1'b1;
  endfunction

  function automatic void resolve_view(int view, int choice);
    views[view].chosen = choice;
    if (views[view].commit_candidate) begin
      views[view].commit_candidate = 1'b0;
      commit_in_question = 1'b0;
      if (choice == 1) begin
        consume_commit(views[view].start_ns);
      end else begin
        drop_cancelled_commit(now_ns());
      end
    end
  endfunction

  // a clamp under an undecided parameter set is uncertain
  function automatic void note_saturation(stage_t entry, longint edge_number);
    beat_t beat;
    int chosen;
    bit sure;
    bit possible;
    beat = expected[expected_index(entry.number)];
    chosen = views[beat.view].chosen;
    for (int lane = 0; lane < LANES; lane++) begin
      sure = chosen >= 0 ? beat.clamped[chosen][lane] : beat.clamped[0][lane] && beat.clamped[1][lane];
      possible = chosen >= 0 ? sure : beat.clamped[0][lane] || beat.clamped[1][lane];
      if (possible) begin
        saturations[lane].push_back('{at_ns: edge_ns[edge_number % 4096], uncertain: !sure});
      end
    end
    saturation_edge = edge_number;
    saturation_number = longint'(entry.number);
  endfunction

  function automatic beat_t make_beat(int chunk, int index);
    beat_t beat;
    coordinates_t view_coordinates;
    windows_t window;
    longint quotient;
    int q;
    int j;
    int k;
    int row;
    beat.number = chunk * POSITIONS_PER_CHUNK + index;
    beat.parities = '0;
    beat.clamped = '0;
    beat.view = chunk / CHUNKS_PER_VIEW;
    beat.chunk = chunk;
    q = chunk % CHUNKS_PER_VIEW;
    j = index / POSITIONS_PER_CHANNEL;
    k = index % POSITIONS_PER_CHANNEL;
    beat.tag = beat_tag(CHUNK_CHANNELS * q + j, LANES * k);
    for (int c = 0; c < views[beat.view].candidates; c++) begin
      view_coordinates = coordinates(views[beat.view].candidate[c], CHUNK_CHANNELS * q + j, LANES * k);
      window = sample_windows(view_coordinates, chunk, j);
      for (int lane = 0; lane < LANES; lane++) begin
        quotient = lane_quotient(views[beat.view].candidate[c], view_coordinates, window, lane);
        beat.data[c][16*lane +: 16] = saturate(quotient);
        beat.clamped[c][lane] = clamped(quotient);
        if (c == 0) begin
          beat.rows_exist[lane] = 1'b0;
        end
        for (int v = 0; v < 2; v++) begin
          for (int tap = 0; tap < 4; tap++) begin
            if (tap_used(views[beat.view].candidate[c], view_coordinates[v].n, lane, tap)) begin
              row = view_coordinates[v].n + lane - 1 + tap;
              beat.parities[c][v][(row >> 3) & 1] = 1'b1;
              if (c == 0 && (tap == 1 || tap == 2)) begin
                beat.rows_exist[lane] = 1'b1;
              end
            end
          end
        end
      end
    end
    return beat;
  endfunction

  function automatic bit chunk_available(longint edge_number);
    int h;
    longint full_at;
    h = issue_chunk % 2;
    if (!half_full[0][h] || !half_full[1][h]) begin
      return 1'b0;
    end
    full_at = full_edge[0][h] > full_edge[1][h] ? full_edge[0][h] : full_edge[1][h];
    return edge_number >= full_at + FIRST_ISSUE_AFTER_FULL;
  endfunction

  function automatic stage_t issue_position(longint edge_number);
    stage_t entry;
    beat_t beat;
    entry = '0;
    if (!chunk_available(edge_number)) begin
      return entry;
    end
    if (issue_index == 0 && issue_chunk % CHUNKS_PER_VIEW == 0) begin
      if (!start_view(issue_chunk / CHUNKS_PER_VIEW, edge_number)) begin
        return entry;
      end
    end
    beat = make_beat(issue_chunk, issue_index);
    expected.push_back(beat);
    entry.valid = 1'b1;
    entry.last = issue_index == POSITIONS_PER_CHUNK - 1;
    entry.chunk = 16'(issue_chunk);
    entry.number = 32'(beat.number);
    if (issue_index == POSITIONS_PER_CHUNK - 1 && issue_chunk % CHUNKS_PER_VIEW == CHUNKS_PER_VIEW - 1) begin
      views[issue_chunk / CHUNKS_PER_VIEW].last_issue_ns = edge_ns[edge_number % 4096];
    end
    positions_issued++;
    issue_index++;
    if (issue_index == POSITIONS_PER_CHUNK) begin
      issue_index = 0;
      issue_chunk++;
    end
    return entry;
  endfunction

  // a view that started freely, dated back from its first beat by the pipeline depth and one edge
  function automatic void free_start_resync(longint edge_number);
    longint issue_edge;
    issue_edge = edge_number - (PIPELINE_DEPTH + 1);
    if (issue_edge < free_available_edge) begin
      fail($sformatf("first beat of view %0d at cycle %0d needs an issue at cycle %0d, before its chunk was ready at %0d",
                     issue_chunk / CHUNKS_PER_VIEW, edge_number, issue_edge, free_available_edge));
    end
    if (edge_ns[issue_edge % 4096] <= commit_ns) begin
      fail($sformatf("view %0d started at cycle %0d, before its commit completed", issue_chunk / CHUNKS_PER_VIEW,
                     issue_edge));
    end
    free_start = 1'b0;
    consume_commit(edge_ns[issue_edge % 4096]);
    begin
      view_record_t record;
      record.candidate[0] = core_params;
      record.candidates = 1;
      record.chosen = 0;
      record.commit_candidate = 1'b0;
      record.start_ns = edge_ns[issue_edge % 4096];
      record.start_edge = issue_edge;
      record.first_beat_edge = -1;
      record.last_issue_ns = 0.0;
      record.last_taken_ns = 0.0;
      record.complete = 1'b0;
      views[issue_chunk / CHUNKS_PER_VIEW] = record;
      views_started++;
    end
    for (int s = PIPELINE_DEPTH; s >= 0; s--) begin
      stage_t entry;
      beat_t beat;
      beat = make_beat(issue_chunk, issue_index);
      expected.push_back(beat);
      entry.valid = 1'b1;
      entry.last = 1'b0;
      entry.chunk = 16'(issue_chunk);
      entry.number = 32'(beat.number);
      if (s >= SATURATION_STAGE) begin
        note_saturation(entry, edge_number - (s - SATURATION_STAGE + 1));
      end
      if (s == PIPELINE_DEPTH) begin
        model_out_valid = 1'b1;
      end else begin
        stage[s] = entry;
      end
      positions_issued++;
      issue_index++;
    end
  endfunction

  function automatic void core_model_reset();
    foreach (stage[s]) begin
      stage[s] = '0;
    end
    model_out_valid = 1'b0;
    model_skid_valid = 1'b0;
    model_stall = 1'b0;
    expected.delete();
    foreach (views[v]) begin
      if (views[v].complete) begin
        views_before_reset++;
      end
    end
    views.delete();
    view_first_beat_edge.delete();
    view_stalls.delete();
    for (int b = 0; b < 2; b++) begin
      fill_half[b] = 0;
      for (int h = 0; h < 2; h++) begin
        fill_count[b][h] = 0;
        half_full[b][h] = 1'b0;
        full_edge[b][h] = 0;
        release_edge[b][h] = -1;
      end
      model_ready[b] = 1'b0;
      chunks_filled[b] = 0;
      error_ns[b].delete();
    end
    for (int lane = 0; lane < LANES; lane++) begin
      saturations[lane].delete();
      saturation_unknown[lane] = 1'b0;
    end
    issue_chunk = 0;
    issue_index = 0;
    positions_issued = 0;
    first_accept_edge = '{-1, -1};
    beats_taken = 0;
    core_has_params = 1'b0;
    commit_pending = 1'b0;
    commit_in_question = 1'b0;
    free_start = 1'b0;
    view_end_next = 1'b0;
    internal_check = 1'b0;
    if (activity_window) begin
      fail("core reset inside the power window");
    end
    epoch++;
    error_flag_cleared_uncertain = 1'b1;
  endfunction

  function automatic void accept_fill(int bank, longint edge_number);
    int h;
    h = fill_half[bank];
    if (fill_half_select[bank] == h[0] && int'(fill_address[bank]) == fill_count[bank][h]) begin
      fill_count[bank][h]++;
      if (fill_count[bank][h] == WORDS_PER_HALF) begin
        half_full[bank][h] = 1'b1;
        full_edge[bank][h] = edge_number;
        fill_half[bank] = 1 - h;
        chunks_filled[bank]++;
      end
    end else begin
      error_ns[bank].push_back(edge_ns[edge_number % 4096]);
    end
  endfunction

  function automatic int expected_index(logic [31:0] number);
    return int'(number) - expected[0].number;
  endfunction

  function automatic void note_stall();
    int a;
    int b;
    stalls++;

    // the refused beat is still at the output, and the stall delays every later beat by one cycle
    if (expected.size() > 0) begin
      if (!view_stalls.exists(expected[0].view)) begin
        view_stalls[expected[0].view] = 0;
      end
      view_stalls[expected[0].view]++;
    end
    if (stage[5].valid && stage[4].valid) begin
      a = expected_index(stage[5].number);
      b = expected_index(stage[4].number);
      for (int v = 0; v < 2; v++) begin
        if (expected[a].parities[0][v] == 2'b11 && (expected[b].parities[0][v] == 2'b01 || expected[b].parities[0][v] == 2'b10)) begin
          stalls_octet_change++;
          break;
        end
      end
    end
    for (int s = 4; s <= CAPTURE_STAGE; s++) begin
      if (stage[s].valid && stage[s].last) begin
        stalls_half_release++;
      end
    end
    for (int s = 0; s < PIPELINE_DEPTH; s++) begin
      if (stage[s].valid && stage[s].number % POSITIONS_PER_VIEW == 0) begin
        stalls_view_boundary++;
      end
    end
  endfunction

  // Expected macro reads and view counter clock enable of the current cycle. Only RTL runs compare
  // them, because the netlist keeps neither name. Reads are indexed {half, parity} per bank, with one
  // option per parameter set that the position may use.
  bit internal_check = 0;
  logic [1:0][1:0][3:0] reads_expected = '0;
  bit view_gate_expected = 0;
  bit view_end_next = 0;

  function automatic void note_internal_expectations();
    stage_t reading;
    stage_t capture;
    beat_t beat;
    int option;
    internal_check = !free_start && core_edge > core_release_edge + HANDSHAKE_LOW_CYCLES;
    view_gate_expected = view_end_next;

    // a stalled position keeps the macros on the one waiting for capture
    reading = model_stall ? stage[CAPTURE_STAGE-1] : stage[CAPTURE_STAGE-2];
    reads_expected = '0;
    if (reading.valid) begin
      beat = expected[expected_index(reading.number)];
      for (int c = 0; c < 2; c++) begin
        option = views[beat.view].chosen >= 0 ? views[beat.view].chosen : (c < views[beat.view].candidates ? c : 0);
        for (int v = 0; v < 2; v++) begin
          for (int p = 0; p < 2; p++) begin
            reads_expected[c][v][2 * (reading.chunk % 2) + p] = beat.parities[option][v][p];
          end
        end
      end
    end

    // the counter is clocked once, in the cycle after the capture register takes a view's last position
    capture = stage[CAPTURE_STAGE-1];
    view_end_next = capture.valid && !model_stall && capture.number % POSITIONS_PER_VIEW == POSITIONS_PER_VIEW - 1;
  endfunction

  // Power window, raised and lowered at core samples so that it spans whole cycles. A loaded window
  // runs from the taken beat of one position to that of a later one, an idle window for a count of cycles.
  localparam int WINDOW_CYCLES = 8 * POSITIONS_PER_CHUNK;
  bit activity_window = 0;
  longint window_from_beat = -1;
  longint window_to_beat = -1;
  bit window_idle_request = 0;
  longint window_open_edge = 0;
  real window_open_ns = 0.0;
  int windows_closed = 0;

  function automatic void open_window();
    activity_window = 1'b1;
    window_open_edge = core_edge;
    window_open_ns = $realtime;
  endfunction

  function automatic void close_window();
    activity_window = 1'b0;
    windows_closed++;
    if (core_edge - window_open_edge != WINDOW_CYCLES) begin
      fail($sformatf("power window of %0d cycles, expected %0d", core_edge - window_open_edge, WINDOW_CYCLES));
    end
    $display("FIGURE activity_from_ns %0.3f", window_open_ns);
    $display("FIGURE activity_to_ns %0.3f", $realtime);
  endfunction

  function automatic void step_window(bit consumed, longint beat_number);
    if (window_idle_request) begin
      window_idle_request = 1'b0;
      open_window();
    end else if (activity_window && window_to_beat < 0 && core_edge - window_open_edge == WINDOW_CYCLES) begin
      close_window();
    end
    if (consumed && beat_number == window_from_beat) begin
      open_window();
    end else if (consumed && beat_number == window_to_beat) begin
      close_window();
    end
  endfunction

  function automatic void take_beat(longint edge_number);
    beat_t beat;
    beat = expected.pop_front();
    beats_taken++;
    beats_checked++;
    if (beat.number % POSITIONS_PER_VIEW == POSITIONS_PER_VIEW - 1) begin
      views[beat.view].last_taken_ns = edge_ns[edge_number % 4096];
      views[beat.view].complete = 1'b1;
    end
  endfunction

  function automatic void check_beat(longint edge_number);
    beat_t beat;
    int view;
    bit match [2];
    beat = expected[0];
    view = beat.view;
    if (out_tag !== beat.tag) begin
      fail($sformatf("beat %0d of view %0d: tag %05h, expected %05h (channel %0d, row %0d)", beat.number, view,
                     out_tag, beat.tag, beat.tag[16:7], beat.tag[6:0]));
    end
    if (vector_index >= 0 && out_tag === beat_tag(int'(vector_now.channel), int'(vector_now.first_row))) begin
      vector_seen = 1'b1;
      if (out_data !== vector_now.data) begin
        fail($sformatf("saturation vector %0d, tag %05h: data %08h, the model gives %08h", vector_index, out_tag,
                       out_data, vector_now.data));
      end
    end
    if (views[view].first_beat_edge < 0) begin
      views[view].first_beat_edge = edge_number - 1;
      view_first_beat_edge[view] = edge_number - 1;
    end
    for (int c = 0; c < 2; c++) begin
      match[c] = c < views[view].candidates && out_data === beat.data[c];
    end
    if (view == nonzero_view) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (beat.rows_exist[lane] && out_data[16*lane +: 16] == 16'h0) begin
          fail($sformatf("beat %0d, tag %05h: lane %0d is zero although its rows are on the detector", beat.number,
                         beat.tag, lane));
        end
      end
    end
    if (views[view].chosen >= 0) begin
      if (!match[views[view].chosen]) begin
        fail($sformatf("beat %0d of view %0d, tag %05h (channel %0d, row %0d): data %08h, expected %08h",
                       beat.number, view, beat.tag, beat.tag[16:7], beat.tag[6:0], out_data,
                       beat.data[views[view].chosen]));
      end
    end else begin
      if (!match[0] && !match[1]) begin
        fail($sformatf("beat %0d of view %0d, tag %05h: data %08h matches neither the old set (%08h) nor the committed one (%08h)",
                       beat.number, view, beat.tag, out_data, beat.data[0], beat.data[1]));
      end
      if (match[0] != match[1]) begin
        resolve_view(view, match[1] ? 1 : 0);
      end
    end
  endfunction

  // fill drivers

  typedef struct {
    int chunk;
    int word;
    int kind;
    int extra;
  } injection_t;

  int fill_limit [2] = '{default: 0};
  int gap_percent [2] = '{default: 0};
  injection_t injections [2][$];
  int drive_chunk [2] = '{default: 0};
  int drive_word [2] = '{default: 0};
  bit drive_bad [2] = '{default: 0};
  bit drive_presenting [2] = '{default: 0};
  bit fill_buses_held = 0;
  int bad_beats_sent [2] = '{default: 0};

  // the last word of chunk m waits until the last position of chunk m - 1 reaches a stage that steps with m
  int hold_base [2] = '{default: -1};

  function automatic bit last_word_due(int bank);
    longint last;
    int target;
    if (hold_base[bank] < 0 || drive_word[bank] != WORDS_PER_HALF - 1 || drive_chunk[bank] == 0) begin
      return 1'b1;
    end
    last = longint'(drive_chunk[bank]) * POSITIONS_PER_CHUNK - 1;
    target = hold_base[bank] + drive_chunk[bank] % 8;
    if (positions_issued <= last) begin
      return 1'b0;
    end
    for (int s = 0; s < PIPELINE_DEPTH; s++) begin
      if (stage[s].valid && longint'(stage[s].number) == last) begin
        return s >= target;
      end
    end
    return 1'b1;
  endfunction

  function automatic void drive_fill_next(int bank);
    injection_t injection;
    int address;
    if (drive_presenting[bank]) begin
      return;
    end
    next_fill_valid[bank] = 1'b0;
    if (fill_buses_held) begin
      return;
    end
    next_fill_data[bank] = {mix(core_random_state ^ 1), mix(core_random_state ^ 2), mix(core_random_state ^ 3),
                            next_random(core_random_state)};
    next_fill_address[bank] = 9'(core_random(512));
    next_fill_half[bank] = core_random(2) == 1;
    if (drive_chunk[bank] * WORDS_PER_HALF + drive_word[bank] >= fill_limit[bank]) begin
      return;
    end
    if (core_random(100) < gap_percent[bank] || !last_word_due(bank)) begin
      return;
    end
    drive_presenting[bank] = 1'b1;
    drive_bad[bank] = 1'b0;
    if (injections[bank].size() > 0 && injections[bank][0].chunk == drive_chunk[bank]
        && injections[bank][0].word == drive_word[bank]) begin
      injection = injections[bank][0];
      drive_bad[bank] = 1'b1;
      address = drive_word[bank];
      if (injection.kind == INJECT_DUPLICATE) begin
        address = drive_word[bank] - 1 - injection.extra;
      end else if (injection.kind == INJECT_SKIP) begin
        address = drive_word[bank] + 1 + injection.extra;
      end
      next_fill_valid[bank] = 1'b1;
      next_fill_address[bank] = 9'(address);
      next_fill_half[bank] = (injection.kind == INJECT_WRONG_HALF) ? !drive_chunk[bank][0] : drive_chunk[bank][0];
      next_fill_data[bank] = ~fill_word(bank, drive_chunk[bank], address % WORDS_PER_HALF);
      return;
    end
    next_fill_valid[bank] = 1'b1;
    next_fill_address[bank] = 9'(drive_word[bank]);
    next_fill_half[bank] = drive_chunk[bank][0];
    next_fill_data[bank] = fill_word(bank, drive_chunk[bank], drive_word[bank]);
  endfunction

  function automatic void fill_accepted(int bank);
    drive_presenting[bank] = 1'b0;
    if (drive_bad[bank]) begin
      void'(injections[bank].pop_front());
      bad_beats_sent[bank]++;
      return;
    end
    drive_word[bank]++;
    if (drive_word[bank] == WORDS_PER_HALF) begin
      drive_word[bank] = 0;
      drive_chunk[bank]++;
    end
  endfunction

  function automatic void fill_driver_reset();
    for (int b = 0; b < 2; b++) begin
      drive_chunk[b] = 0;
      drive_word[b] = 0;
      drive_presenting[b] = 1'b0;
      injections[b].delete();
      fill_limit[b] = 0;
    end
  endfunction

  // output receiver

  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 0;
  longint ready_pulse_edge = -1;
  longint refuse_beats [$];

  function automatic void drive_ready();
    bit ready;
    case (ready_mode)
      READY_ALWAYS: ready = 1'b1;
      READY_RANDOM: ready = core_random(100) < ready_percent;
      READY_AFTER_VALID: ready = out_valid === 1'b1 && core_random(100) < ready_percent;
      default: ready = 1'b0;
    endcase
    if (core_edge == ready_pulse_edge) begin
      ready = 1'b1;
    end
    while (refuse_beats.size() > 0 && expected.size() > 0 && refuse_beats[0] < expected[0].number) begin
      void'(refuse_beats.pop_front());
    end
    if (model_out_valid && refuse_beats.size() > 0 && refuse_beats[0] == expected[0].number) begin
      ready = 1'b0;
      void'(refuse_beats.pop_front());
    end
    next_out_ready = ready;
  endfunction

  // inputs change at the rising edge, outputs are sampled just before it

  logic next_fill_valid [2] = '{default: '0};
  logic [127:0] next_fill_data [2] = '{default: '0};
  logic [8:0] next_fill_address [2] = '{default: '0};
  logic next_fill_half [2] = '{default: '0};
  logic next_out_ready = '0;
  logic next_reg_req = '0;
  logic next_reg_write = '0;
  logic [11:0] next_reg_addr = '0;
  logic [31:0] next_reg_wdata = '0;
  event core_sample;
  event cfg_sample;

  always @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      fill_valid[b] <= next_fill_valid[b];
      fill_data[b] <= next_fill_data[b];
      fill_address[b] <= next_fill_address[b];
      fill_half_select[b] <= next_fill_half[b];
    end
    out_ready <= next_out_ready;
  end

  always @(posedge cfg_clk) begin
    reg_req <= next_reg_req;
    reg_write <= next_reg_write;
    reg_addr <= next_reg_addr;
    reg_wdata <= next_reg_wdata;
  end

  // core edge: check the cycle that ends at this edge, then advance the model

  always @(core_sample) begin
    bit valid_now;
    bit consumed;
    stage_t leaving;
    stage_t entry;
    bit accepted [2];
    core_edge++;
    edge_ns[core_edge % 4096] = $realtime + SAMPLE_LEAD_NS;

    if (!core_rst_n) begin
      if (!core_in_reset) begin
        core_model_reset();
        fill_driver_reset();
        core_resets++;
      end
      core_in_reset = 1'b1;
      core_low_edges++;
      if (out_valid !== 1'b0) begin
        fail("out_valid high during core reset");
      end
      for (int b = 0; b < 2; b++) begin
        if (fill_ready[b] !== 1'b0) begin
          fail($sformatf("%s fill ready high during core reset", b ? "conjugate" : "direct"));
        end
        if (!drive_presenting[b]) begin
          next_fill_valid[b] = 1'b1;
          next_fill_address[b] = 9'(core_random(512));
          next_fill_half[b] = core_random(2) == 1;
        end
      end
      next_out_ready = 1'b1;
    end else begin
      if (core_in_reset) begin
        core_in_reset = 1'b0;
        core_release_edge = core_edge;
      end

      note_internal_expectations();

      // checks
      if (free_start && out_valid === 1'b1 && !model_out_valid) begin
        free_start_resync(core_edge);
      end
      if (free_start && $realtime - (PIPELINE_DEPTH + 2) * core_period_ns > free_latest_ns
          && core_edge > free_available_edge + PIPELINE_DEPTH + 2) begin
        fail($sformatf("view %0d has not started although its commit and chunk are ready",
                       issue_chunk / CHUNKS_PER_VIEW));
      end
      if (out_valid !== model_out_valid) begin
        fail($sformatf("out_valid %b, expected %b%s", out_valid, model_out_valid,
                       model_out_valid ? $sformatf(" with tag %05h", expected[0].tag) : ""));
      end
      if (model_out_valid) begin
        check_beat(core_edge);
      end
      for (int b = 0; b < 2; b++) begin
        if (fill_ready[b] !== model_ready[b]) begin
          fail($sformatf("%s fill ready %b, expected %b (fill half %0d)", b ? "conjugate" : "direct", fill_ready[b],
                         model_ready[b], fill_half[b]));
        end
      end

      if (model_stall) begin
        note_stall();
      end

      // fill beats
      for (int b = 0; b < 2; b++) begin
        accepted[b] = fill_valid[b] === 1'b1 && model_ready[b];
        if (accepted[b]) begin
          if (first_accept_edge[b] < 0) begin
            first_accept_edge[b] = core_edge;
          end
          accept_fill(b, core_edge);
        end
      end

      // output and pipeline
      valid_now = model_out_valid;
      consumed = model_out_valid && out_ready === 1'b1;
      step_window(consumed, consumed ? longint'(expected[0].number) : -1);
      if (consumed) begin
        take_beat(core_edge);
      end
      if (!model_stall) begin
        if (stage[SATURATION_STAGE-1].valid) begin
          note_saturation(stage[SATURATION_STAGE-1], core_edge);
        end
        leaving = stage[PIPELINE_DEPTH-1];
        if (model_out_valid && !consumed) begin
          if (leaving.valid) begin
            if (model_skid_valid) begin
              fail("model error: skid taken twice");
            end
            model_skid_valid = 1'b1;
          end
        end else begin
          model_out_valid = leaving.valid;
        end
        for (int s = PIPELINE_DEPTH - 1; s > 0; s--) begin
          stage[s] = stage[s-1];
        end
        stage[0] = issue_position(core_edge);
        entry = stage[CAPTURE_STAGE];
        if (entry.valid && entry.last) begin
          for (int b = 0; b < 2; b++) begin
            release_edge[b][entry.chunk % 2] = core_edge + READY_AFTER_RELEASE;
          end
        end
      end else if (consumed) begin
        model_out_valid = model_skid_valid;
        model_skid_valid = 1'b0;
      end
      model_stall = valid_now && out_ready !== 1'b1;

      // ready for the next cycle
      for (int b = 0; b < 2; b++) begin
        for (int h = 0; h < 2; h++) begin
          if (release_edge[b][h] >= 0 && release_edge[b][h] <= core_edge) begin
            half_full[b][h] = 1'b0;
            fill_count[b][h] = 0;
            release_edge[b][h] = -1;
          end
        end
        model_ready[b] = core_edge + 1 >= core_release_edge + HANDSHAKE_LOW_CYCLES + 1
                         && !half_full[b][fill_half[b]];
      end

      // drivers
      for (int b = 0; b < 2; b++) begin
        if (accepted[b]) begin
          fill_accepted(b);
        end
        drive_fill_next(b);
      end
      drive_ready();
    end
  end

  // register port

  // a job with drop_after above zero lowers reg_req after that many cycles, before any acknowledge
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    int drop_after;
  } register_job_t;

  register_job_t register_jobs [$];
  logic [31:0] register_results [int];
  int register_queued = 0;
  int register_done = 0;
  bit register_active = 0;
  int register_wait = 0;
  int register_expected_wait = 0;
  int register_pause = 0;

  // a dropped request may still see its acknowledge in cycle n + 2, which completes nothing
  int dropped_wait = 0;
  int dropped_expected_wait = 0;
  int cfg_edges_core_low_watched = 0;
  bit cfg_in_reset = 0;
  longint cfg_release_edge = 0;
  int cfg_low_edges = 0;
  real cfg_reset_assert_ns = 0.0;

  // The cycle in which cfg_rst_n rises and the next one are still reset. A request raised in the
  // second of them is taken in the first cycle after it, so its acknowledge comes one cycle later.
  bit request_in_reset_tail = 0;

  always @(cfg_sample) begin
    bit back_to_back;
    cfg_edge++;
    if (!core_rst_n) begin
      cfg_edges_core_low++;
      if (cfg_rst_n && !cfg_in_reset && cfg_edge >= cfg_release_edge + HANDSHAKE_LOW_CYCLES) begin
        cfg_edges_core_low_watched++;
      end
    end
    if (!cfg_rst_n) begin
      if (reg_ack !== 1'b0) begin
        fail("reg_ack high during cfg reset");
      end
      if (!cfg_in_reset) begin
        cfg_model_reset();
        cfg_resets++;
      end
      cfg_in_reset = 1'b1;
      cfg_low_edges++;
      register_active = 1'b0;

      // a request held in the reset must not be acknowledged
      next_reg_req = cfg_low_edges < 3;
      next_reg_write = 1'b0;
      next_reg_addr = 12'(cfg_random(16) * 4);
    end else begin
      if (cfg_in_reset) begin
        cfg_in_reset = 1'b0;
        cfg_release_edge = cfg_edge;
      end
      if (cfg_edge < cfg_release_edge + HANDSHAKE_LOW_CYCLES && reg_ack !== 1'b0) begin
        fail("reg_ack high within two cycles of the end of the cfg reset");
      end
      back_to_back = 1'b0;
      if (register_active) begin
        register_wait++;
        if (reg_ack === 1'b1) begin
          if (register_wait != register_expected_wait) begin
            fail($sformatf("reg_ack %0d cycles after %s, expected %0d", register_wait,
                           register_expected_wait == REGISTER_ACK_CYCLES ? string'("the previous transfer")
                                                                         : string'("reg_req rose"),
                           register_expected_wait));
          end
          register_results[register_done] = reg_rdata;
          register_done++;
          register_active = 1'b0;
          register_finished(register_jobs.pop_front());
          back_to_back = 1'b1;
        end else if (reg_ack !== 1'b0) begin
          fail("reg_ack unknown");
        end else if (register_jobs[0].drop_after > 0 && register_wait == register_jobs[0].drop_after) begin
          register_results[register_done] = '0;
          register_done++;
          register_active = 1'b0;
          void'(register_jobs.pop_front());
          register_pause = 4;
          dropped_wait = register_wait;
          dropped_expected_wait = register_expected_wait;
        end else if (register_wait > register_expected_wait) begin
          fail($sformatf("no reg_ack %0d cycles after reg_req rose", register_wait));
        end
      end else begin
        if (dropped_wait > 0) begin
          dropped_wait++;
        end
        if (reg_ack !== 1'b0 && !(dropped_wait == dropped_expected_wait && reg_ack === 1'b1)) begin
          fail("reg_ack without a request");
        end
        if (dropped_wait >= dropped_expected_wait) begin
          dropped_wait = 0;
        end
      end
      if (register_pause > 0) begin
        register_pause--;
      end
      if (!register_active && register_jobs.size() > 0 && register_pause == 0
          && cfg_edge + request_in_reset_tail >= cfg_release_edge + HANDSHAKE_LOW_CYCLES - 1) begin
        register_active = 1'b1;
        register_wait = 0;
        register_expected_wait = back_to_back ? REGISTER_ACK_CYCLES : REGISTER_ACK_CYCLES + 1;
        if (cfg_edge < cfg_release_edge + HANDSHAKE_LOW_CYCLES - 1) begin
          register_expected_wait++;
        end
        request_in_reset_tail = 1'b0;
        next_reg_req = 1'b1;
        next_reg_write = register_jobs[0].write;
        next_reg_addr = register_jobs[0].address;
        next_reg_wdata = register_jobs[0].data;
      end else if (!register_active) begin
        next_reg_req = 1'b0;
        next_reg_write = cfg_random(2) == 1;
        next_reg_addr = 12'(cfg_random(4096));
        next_reg_wdata = next_random(cfg_random_state);
      end
    end
  end

  // register model

  logic [19:0] shadow_origin = '0;
  logic [11:0] shadow_pitch = '0;
  logic [11:0] shadow_slope = '0;
  logic [12:0] holding_kscale = '0;
  bit holding_partial = 0;
  bit holding_known = 0;
  real holding_ns = 0.0;
  bit status_refused = 0;
  bit status_lost = 0;
  bit lost_uncertain = 0;
  bit snapshot_in_flight = 0;
  logic [15:0] snapshot_views = '0;
  logic [1:0] snapshot_errors = '0;
  logic [LANES-1:0] snapshot_saturation = '0;
  bit commit_written_accept = 0;
  int commit_pending_at_write = 0;
  int commits_accepted = 0;
  int commits_refused = 0;

  function automatic void cfg_model_reset();
    shadow_origin = '0;
    shadow_pitch = '0;
    shadow_slope = '0;
    holding_kscale = '0;
    holding_partial = 1'b0;
    holding_known = 1'b1;
    holding_ns = 0.0;
    status_refused = 1'b0;
    status_lost = 1'b0;
    lost_uncertain = 1'b0;
    snapshot_in_flight = 1'b0;
    snapshot_views = '0;
    snapshot_errors = '0;
    snapshot_saturation = '0;
    cfg_edges_core_low_watched = 0;
    if (commit_pending && commit_cancel_ns > cfg_reset_assert_ns) begin
      commit_cancel_ns = cfg_reset_assert_ns;
    end
  endfunction

  function automatic bit core_reset_seen_uncertain();
    real t;
    t = $realtime;
    return (t >= core_reset_assert_ns && t < core_reset_assert_ns + CORE_RESET_SEEN_NS)
           || (t >= core_reset_release_ns && t < core_reset_release_ns + CORE_RESET_SEEN_NS);
  endfunction

  // the cfg side still sees a commit pending
  function automatic int pending_seen();
    if (commit_pending && commit_cancel_ns <= $realtime) begin
      return commit_in_question ? 2 : 0;
    end
    if (commit_pending && !commit_in_question) begin
      return 1;
    end
    if (commit_in_question) begin
      return 2;
    end
    if ($realtime < commit_consumed_ns + ACK_RETURN_NS) begin
      return 2;
    end
    return 0;
  endfunction

  function automatic void register_finished(register_job_t job);
    if (!job.write) begin
      return;
    end
    case (job.address & 12'hFFC)
      ADDRESS_ORIGIN: shadow_origin = job.data[19:0];
      ADDRESS_PITCH: shadow_pitch = job.data[11:0];
      ADDRESS_SLOPE: shadow_slope = job.data[11:0];
      ADDRESS_STATUS: begin
        if (job.data[STATUS_COMMIT_REFUSED]) begin
          status_refused = 1'b0;
        end
        if (job.data[STATUS_PARAMS_LOST]) begin
          status_lost = 1'b0;
          lost_uncertain = 1'b0;
        end
      end
      ADDRESS_COMMIT: begin
        if (pending_seen() != commit_pending_at_write) begin
          fail("scenario error: the pending state changed while the commit was written");
        end
        if (commit_written_accept) begin
          commit_pending = 1'b1;
          commit_in_question = 1'b0;
          commit_params = make_params('{origin: shadow_origin, pitch: shadow_pitch, slope: shadow_slope});
          commit_ns = $realtime;
          commit_cancel_ns = 1.0e18;
          holding_kscale = commit_params.kscale;
          holding_partial = commit_params.partial;
          holding_known = 1'b1;
          holding_ns = $realtime;
          commits_accepted++;
        end else begin
          status_refused = 1'b1;
          commits_refused++;
        end
      end
      default: ;
    endcase
  endfunction

  // scenario helpers

  task automatic register_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] result);
    int ticket;
    ticket = register_queued;
    register_queued++;
    register_jobs.push_back('{write: write, address: address, data: data, drop_after: 0});
    while (register_done <= ticket && !finished) begin
      @(posedge cfg_clk);
    end
    result = register_results[ticket];
    register_results.delete(ticket);
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected_value, logic [31:0] mask, string name);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) !== (expected_value & mask)) begin
      fail($sformatf("%s reads %08h, expected %08h (mask %08h)", name, value, expected_value, mask));
    end
  endtask

  task automatic write_geometry(geometry_t geometry);
    write_register(ADDRESS_ORIGIN, {12'(next_random(scenario_random_state)), geometry.origin});
    write_register(ADDRESS_PITCH, {20'(next_random(scenario_random_state)), geometry.pitch});
    write_register(ADDRESS_SLOPE, {20'(next_random(scenario_random_state)), geometry.slope});
  endtask

  function automatic bit view_start_soon();
    longint remaining;
    int h;
    if (issue_index == 0 && issue_chunk % CHUNKS_PER_VIEW == 0) begin
      h = issue_chunk % 2;
      for (int b = 0; b < 2; b++) begin
        if (!half_full[b][h] && !(fill_half[b] == h && fill_count[b][h] > WORDS_PER_HALF - 100)) begin
          return 1'b0;
        end
      end
      return 1'b1;
    end
    remaining = longint'(CHUNKS_PER_VIEW - issue_chunk % CHUNKS_PER_VIEW) * POSITIONS_PER_CHUNK - issue_index;
    return remaining < 100;
  endfunction

  // the bench knows whether the commit is taken; a scenario that lets it race is a bench error
  task automatic commit(bit expect_accept);
    int pending;
    pending = pending_seen();
    if (core_reset_seen_uncertain()) begin
      fail("scenario error: commit while the cfg side may or may not see the core reset");
    end
    if (pending == 1 && view_start_soon()) begin
      fail("scenario error: commit while a view start may take the pending one");
    end
    if (pending == 2) begin
      fail($sformatf("scenario error: commit while the pending state is open (pending %0d, in question %0d, consumed at %0.1f ns)",
                     commit_pending, commit_in_question, commit_consumed_ns));
    end
    commit_written_accept = pending == 0 && core_rst_n && !(core_reset_release_ns > $realtime - CORE_RESET_SEEN_NS);
    commit_pending_at_write = pending;
    if (commit_written_accept != expect_accept) begin
      fail($sformatf("scenario error: commit expected %s but the model says %s", expect_accept ? "accepted" : "refused",
                     commit_written_accept ? "accepted" : "refused"));
    end
    write_register(ADDRESS_COMMIT, next_random(scenario_random_state));
  endtask

  task automatic commit_geometry(geometry_t geometry);
    write_geometry(geometry);
    commit(1'b1);
  endtask

  task automatic check_status(string where);
    logic [31:0] value;
    logic [31:0] expected_value;
    logic [31:0] mask;
    int pending;
    read_register(ADDRESS_STATUS, value);
    expected_value = '0;
    mask = '1;
    pending = pending_seen();
    if (pending == 2 || core_reset_seen_uncertain()) begin
      mask[STATUS_COMMIT_PENDING] = 1'b0;
    end
    expected_value[STATUS_COMMIT_PENDING] = pending == 1 && core_rst_n;
    expected_value[STATUS_COMMIT_REFUSED] = status_refused;
    expected_value[STATUS_PARAMS_LOST] = status_lost;
    if (lost_uncertain || !core_rst_n || core_reset_seen_uncertain()) begin
      mask[STATUS_PARAMS_LOST] = 1'b0;
    end
    expected_value[STATUS_SNAPSHOT_PENDING] = 1'b0;
    if (snapshot_in_flight) begin
      mask[STATUS_SNAPSHOT_PENDING] = 1'b0;
    end
    expected_value[STATUS_CORE_IN_RESET] = !core_rst_n;
    if (core_reset_seen_uncertain()) begin
      mask[STATUS_CORE_IN_RESET] = 1'b0;
    end
    if ((value & mask) !== (expected_value & mask)) begin
      fail($sformatf("STATUS %s reads %02h, expected %02h (mask %02h)", where, value, expected_value, mask));
    end
  endtask

  // the revision fields first, so that a revision change shows under its own name
  task automatic check_id(string where);
    logic [31:0] value;
    read_register(ADDRESS_ID, value);
    if (value[15:8] !== ALL_LAYER_REVISION) begin
      fail($sformatf("ID all-layer revision (bits 15:8) %s reads %0h, expected %0h", where, value[15:8],
                     ALL_LAYER_REVISION));
    end
    if (value[7:4] !== METAL_REVISION) begin
      fail($sformatf("ID metal revision (bits 7:4) %s reads %0h, expected %0h", where, value[7:4], METAL_REVISION));
    end
    if (value !== ID_VALUE) begin
      fail($sformatf("ID %s reads %08h, expected %08h", where, value, ID_VALUE));
    end
  endtask

  task automatic check_kscale(string where);
    if (!holding_known || $realtime < holding_ns + KSCALE_SETTLE_NS) begin
      fail("scenario error: KSCALE read while it is not known");
    end
    read_expect(ADDRESS_KSCALE, {15'h0, holding_partial, 3'h0, holding_kscale}, '1, {"KSCALE ", where});
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_cfg(int cycles);
    repeat (cycles) @(posedge cfg_clk);
  endtask

  task automatic wait_ns(real delay);
    #(delay);
  endtask

  // views completed as the snapshot may count them: low and high bound
  function automatic void views_completed(real request_ns, output int low, output int high);
    low = 0;
    high = 0;
    foreach (views[v]) begin
      if (views[v].complete && views[v].last_taken_ns < request_ns) begin
        low++;
      end
      if (views[v].last_issue_ns > 0.0 && views[v].last_issue_ns < request_ns + SNAPSHOT_WINDOW_NS) begin
        high++;
      end
    end
  endfunction

  task automatic check_snapshot_held(string where);
    read_expect(ADDRESS_VIEWS, {16'h0, snapshot_views}, '1, {"VIEWS without a new snapshot ", where});
    read_expect(ADDRESS_FILL_ERRORS, {30'h0, snapshot_errors}, '1, {"FILL_ERRORS without a new snapshot ", where});
    read_expect(ADDRESS_SATURATION, 32'(snapshot_saturation), '1, {"SATURATION without a new snapshot ", where});
  endtask

  // A saturation before the request is surely in the snapshot, one within the crossing window may be.
  // After a clear a saturation of the window that the snapshot did not show must be kept, and one that
  // it showed may be kept, since it may have come in the capture cycle.
  function automatic void check_saturation(logic [31:0] value, real request_ns, bit clear, string where);
    bit sure;
    bit possible;
    bit in_window;
    for (int lane = 0; lane < LANES; lane++) begin
      sure = 1'b0;
      possible = saturation_unknown[lane];
      in_window = 1'b0;
      foreach (saturations[lane][i]) begin
        if (saturations[lane][i].at_ns < request_ns) begin
          sure |= !saturations[lane][i].uncertain;
          possible |= saturations[lane][i].uncertain;
        end else if (saturations[lane][i].at_ns < request_ns + SNAPSHOT_WINDOW_NS) begin
          possible = 1'b1;
          in_window = 1'b1;
        end
      end
      if (!(value[lane] === sure || (possible && value[lane] === 1'b1))) begin
        fail($sformatf("SATURATION %s reads %0h, lane %0d flag expected %0d", where, value, lane, sure));
      end
      if (clear) begin
        while (saturations[lane].size() > 0 && saturations[lane][0].at_ns < request_ns) begin
          void'(saturations[lane].pop_front());
        end
        saturation_unknown[lane] = 1'b0;
        if (value[lane] && in_window) begin
          while (saturations[lane].size() > 0 && saturations[lane][0].at_ns < request_ns + SNAPSHOT_WINDOW_NS) begin
            void'(saturations[lane].pop_front());
          end
          saturation_unknown[lane] = 1'b1;
        end
      end
    end
    if (value[31:LANES] !== '0) begin
      fail($sformatf("SATURATION %s reads %08h", where, value));
    end
  endfunction

  real snapshot_request_ns = 0.0;

  task automatic snapshot(bit clear_flags, string where);
    logic [31:0] value;
    int low;
    int high;
    bit error_sure [2];
    bit error_maybe [2];
    real request_ns;
    int polls;
    write_register(ADDRESS_SNAPSHOT, {30'h0, clear_flags, 1'b1});
    request_ns = $realtime;
    snapshot_request_ns = request_ns;
    snapshot_in_flight = 1'b1;
    polls = 0;
    do begin
      read_register(ADDRESS_STATUS, value);
      polls++;
      if (polls > 20) begin
        fail({"snapshot does not return ", where});
      end
    end while (value[STATUS_SNAPSHOT_PENDING]);
    snapshot_in_flight = 1'b0;
    views_completed(request_ns, low, high);
    read_register(ADDRESS_VIEWS, value);
    if (value[31:16] !== 16'h0 || !((int'(value[15:0]) >= low && int'(value[15:0]) <= high)
                                    || (int'(value[15:0]) >= low + views_before_reset
                                        && int'(value[15:0]) <= high + views_before_reset))) begin
      fail($sformatf("VIEWS %s reads %0d, expected %0d to %0d views", where, value, low, high));
    end
    for (int b = 0; b < 2; b++) begin
      error_sure[b] = 1'b0;
      error_maybe[b] = 1'b0;
      foreach (error_ns[b][i]) begin
        if (error_ns[b][i] < request_ns) begin
          error_sure[b] = 1'b1;
        end else if (error_ns[b][i] < request_ns + SNAPSHOT_WINDOW_NS) begin
          error_maybe[b] = 1'b1;
        end
      end
    end
    snapshot_views = value[15:0];
    read_register(ADDRESS_FILL_ERRORS, value);
    snapshot_errors = value[1:0];
    for (int b = 0; b < 2; b++) begin
      if (!error_maybe[b] && !error_flag_cleared_uncertain && value[b] !== error_sure[b]) begin
        fail($sformatf("FILL_ERRORS %s reads %0h, %s flag expected %0d", where, value, b ? "conjugate" : "direct",
                       error_sure[b]));
      end
      if (!error_maybe[b] && error_flag_cleared_uncertain && error_sure[b] && value[b] !== 1'b1) begin
        fail($sformatf("FILL_ERRORS %s reads %0h, %s flag expected 1", where, value, b ? "conjugate" : "direct"));
      end
    end
    if (value[31:2] !== '0) begin
      fail($sformatf("FILL_ERRORS %s reads %08h", where, value));
    end
    read_register(ADDRESS_SATURATION, value);
    if (vector_index >= 0 && value !== 32'(vector_now.flags)) begin
      fail($sformatf("SATURATION %s reads %0h, the model gives %0h", where, value, vector_now.flags));
    end
    check_saturation(value, request_ns, clear_flags, where);
    snapshot_saturation = value[LANES-1:0];
    if (clear_flags) begin
      for (int b = 0; b < 2; b++) begin
        while (error_ns[b].size() > 0 && error_ns[b][0] < request_ns) begin
          void'(error_ns[b].pop_front());
        end
        if (error_ns[b].size() > 0 && error_ns[b][0] < request_ns + SNAPSHOT_WINDOW_NS) begin
          fail("scenario error: fill error during a clearing snapshot");
        end
      end
      error_flag_cleared_uncertain = 1'b0;
    end
  endtask

  // resets

  // an asynchronous reset edge stays clear of both clocks' rising edges and of the sampling before them
  function automatic bit near_rising_edge(real t);
    real core_phase;
    real cfg_phase;
    core_phase = t - core_period_ns * $floor(t / core_period_ns);
    cfg_phase = t - cfg_offset_ns - cfg_period_ns / 2.0;
    cfg_phase = cfg_phase - cfg_period_ns * $floor(cfg_phase / cfg_period_ns);
    return core_phase > core_period_ns / 2.0 - EDGE_CLEARANCE_NS && core_phase < core_period_ns / 2.0 + EDGE_CLEARANCE_NS
           || cfg_phase < EDGE_CLEARANCE_NS || cfg_phase > cfg_period_ns - EDGE_CLEARANCE_NS;
  endfunction

  task automatic wait_clear_of_edges(real delay);
    #(delay);
    while (near_rising_edge($realtime)) begin
      #(EDGE_CLEARANCE_NS / 2.0);
    end
  endtask

  // a delay below zero draws one within a core_clk period
  task automatic assert_core_reset(real delay = -1.0);
    if (delay < 0.0) begin
      delay = core_period_ns * scenario_random(1000) / 1000.0;
    end
    wait_clear_of_edges(delay);
    core_rst_n = 1'b0;
    core_reset_assert_ns = $realtime;
    core_low_edges = 0;
    cfg_edges_core_low = 0;
    cfg_edges_core_low_watched = 0;
  endtask

  task automatic release_core_reset();
    wait_clear_of_edges(0.1 * scenario_random(4));
    core_rst_n = 1'b1;
    core_reset_release_ns = $realtime;
  endtask

  task automatic core_reset_pulse(int extra_core_cycles, real delay = -1.0);
    assert_core_reset(delay);
    while (core_low_edges < CORE_RESET_CORE_CYCLES + extra_core_cycles || cfg_edges_core_low < CORE_RESET_CFG_CYCLES) begin
      @(posedge core_clk);
    end
    release_core_reset();
    note_core_reset();
  endtask

  // the cfg side sets PARAMS_LOST once it has watched the core reset for long enough
  function automatic void note_core_reset();
    if (cfg_edges_core_low_watched >= CORE_RESET_CFG_CYCLES) begin
      status_lost = 1'b1;
    end else if (cfg_edges_core_low_watched > 0 || !cfg_rst_n) begin
      lost_uncertain = 1'b1;
    end
    holding_known = 1'b0;
  endfunction

  task automatic assert_cfg_reset();
    wait_clear_of_edges(cfg_period_ns * scenario_random(1000) / 1000.0);
    cfg_rst_n = 1'b0;
    cfg_reset_assert_ns = $realtime;
    cfg_low_edges = 0;
  endtask

  task automatic release_cfg_reset();
    wait_clear_of_edges(0.1 * scenario_random(4));
    cfg_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(int extra_cycles);
    assert_cfg_reset();
    while (cfg_low_edges < CFG_RESET_CYCLES + extra_cycles) begin
      @(posedge cfg_clk);
    end
    release_cfg_reset();
  endtask

  task automatic power_up();
    core_low_edges = 0;
    cfg_edges_core_low = 0;
    cfg_edges_core_low_watched = 0;
    wait_cfg(8);
    release_cfg_reset();
    wait_cfg(10);
    while (core_low_edges < CORE_RESET_CORE_CYCLES) begin
      @(posedge core_clk);
    end
    release_core_reset();
    note_core_reset();
    wait_cfg(6);
  endtask

  // traffic helpers

  // centre 0 puts the direct view on the detector, 2 the conjugate view, 1 between them, -1 draws one
  function automatic geometry_t random_geometry(int pitch_low, int pitch_high, int centre = -1);
    geometry_t geometry;
    int origin_rows;
    if (centre < 0) begin
      centre = scenario_random(3);
    end
    geometry.pitch = 12'(pitch_low + scenario_random(pitch_high - pitch_low + 1));
    geometry.slope = 12'(scenario_random(8) == 0 ? scenario_random(4096) : scenario_random(512) - 256);
    origin_rows = scenario_random(40) - 4 + int'(geometry.pitch) * 32 * centre / 1024;
    geometry.origin = 20'(origin_rows * 1024 + scenario_random(1024));
    return geometry;
  endfunction

  task automatic set_fill_chunks(int chunks);
    fill_limit[0] = chunks * WORDS_PER_HALF;
    fill_limit[1] = chunks * WORDS_PER_HALF;
  endtask

  task automatic wait_positions(longint count);
    while (positions_issued < count && !finished) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_both_halves_full();
    while (!(half_full[0][1] && half_full[1][1]) && !finished) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_beats(longint count);
    while (beats_taken < count && !finished) begin
      @(posedge core_clk);
    end
  endtask

  // every planned fill beat is in, every position has left, then nothing more must come
  task automatic drain(int idle_cycles);
    longint filled;
    while (!finished) begin
      filled = longint'(chunks_filled[0] < chunks_filled[1] ? chunks_filled[0] : chunks_filled[1]);
      if (drive_chunk[0] * WORDS_PER_HALF + drive_word[0] >= fill_limit[0]
          && drive_chunk[1] * WORDS_PER_HALF + drive_word[1] >= fill_limit[1]
          && expected.size() == 0 && positions_issued == filled * POSITIONS_PER_CHUNK) begin
        break;
      end
      @(posedge core_clk);
    end
    wait_core(idle_cycles);
    if (expected.size() != 0) begin
      fail("positions issued while the bench expected none");
    end
  endtask

  task automatic expect_no_beats(int cycles, string where);
    longint beats_before;
    beats_before = beats_taken;
    wait_core(cycles);
    if (beats_taken != beats_before || expected.size() != 0) begin
      fail({"beats appeared ", where});
    end
  endtask

  function automatic longint view_end(int view);
    return longint'(view + 1) * POSITIONS_PER_VIEW;
  endfunction

  // python model cross-check of the bench reference

  typedef struct packed {
    logic [19:0] origin;
    logic [11:0] pitch;
    logic [11:0] slope;
    logic [11:0] channel;
    logic [7:0] first_row;
    logic [11:0] n_direct;
    logic [11:0] fraction_direct;
    logic [11:0] n_conjugate;
    logic [11:0] fraction_conjugate;
    logic [15:0] kscale;
    logic [3:0] partial;
    logic [79:0] window_direct;
    logic [79:0] window_conjugate;
    logic [31:0] data;
  } vector_t;

  localparam string VECTOR_FILE = "tests/cases/position_vectors.hex";

  task automatic check_vectors();
    logic [323:0] vectors [256];
    vector_t vector;
    view_params_t params;
    coordinates_t view_coordinates;
    windows_t window;
    logic [31:0] data;
    int file;
    file = $fopen(VECTOR_FILE, "r");
    if (file == 0) begin
      fail({"cannot read ", VECTOR_FILE});
    end
    $fclose(file);
    for (int i = 0; i < 256; i++) begin
      vectors[i] = '0;
    end
    $readmemh(VECTOR_FILE, vectors);
    for (int i = 0; i < 256; i++) begin
      vector = vectors[i];
      params = make_params('{origin: vector.origin, pitch: vector.pitch, slope: vector.slope});
      view_coordinates = coordinates(params, int'(vector.channel), int'(vector.first_row));
      window[0] = vector.window_direct;
      window[1] = vector.window_conjugate;
      for (int lane = 0; lane < LANES; lane++) begin
        data[16*lane +: 16] = lane_result(params, view_coordinates, window, lane);
      end
      if (params.kscale != vector.kscale[12:0] || params.partial != vector.partial[0]
          || view_coordinates[0].n != int'(signed'(vector.n_direct))
          || view_coordinates[0].fraction != int'(vector.fraction_direct)
          || view_coordinates[1].n != int'(signed'(vector.n_conjugate))
          || view_coordinates[1].fraction != int'(vector.fraction_conjugate) || data !== vector.data) begin
        fail($sformatf("bench reference differs from the python model at vector %0d: kscale %0d/%0d, n %0d/%0d %0d/%0d, data %08h/%08h",
                       i, params.kscale, vector.kscale, view_coordinates[0].n, signed'(vector.n_direct),
                       view_coordinates[1].n, signed'(vector.n_conjugate), data, vector.data));
      end
    end
  endtask

  // scenarios

  function automatic geometry_t fixed_geometry(int origin, int pitch, int slope);
    geometry_t geometry;
    geometry.origin = 20'(origin);
    geometry.pitch = 12'(pitch);
    geometry.slope = 12'(slope);
    return geometry;
  endfunction

  task automatic check_shadow(string where);
    read_expect(ADDRESS_ORIGIN, {12'h0, shadow_origin}, '1, {"ORIGIN ", where});
    read_expect(ADDRESS_PITCH, {20'h0, shadow_pitch}, '1, {"PITCH ", where});
    read_expect(ADDRESS_SLOPE, {20'h0, shadow_slope}, '1, {"SLOPE ", where});
  endtask

  task automatic wait_commit_settled();
    wait_ns(COMMIT_ARRIVAL_NS + 10.0);
  endtask

  function automatic void refuse_once(longint beat);
    int place;
    place = refuse_beats.size();
    for (int i = 0; i < refuse_beats.size(); i++) begin
      if (refuse_beats[i] == beat) begin
        return;
      end
      if (refuse_beats[i] > beat) begin
        place = i;
        break;
      end
    end
    refuse_beats.insert(place, beat);
  endfunction

  function automatic void inject(int bank, int chunk, int word, int kind, int extra);
    injection_t injection;
    int place;
    injection = '{chunk: chunk, word: word, kind: kind, extra: extra};
    place = injections[bank].size();
    for (int i = 0; i < injections[bank].size(); i++) begin
      if (injections[bank][i].chunk * WORDS_PER_HALF + injections[bank][i].word > chunk * WORDS_PER_HALF + word) begin
        place = i;
        break;
      end
    end
    injections[bank].insert(place, injection);
  endfunction

  // the fill beat that completes the first chunk in the later bank
  function automatic longint first_chunk_full_edge();
    return full_edge[0][0] > full_edge[1][0] ? full_edge[0][0] : full_edge[1][0];
  endfunction

  // latency of a run's first beat, whose chunk found the pipeline idle
  function automatic longint first_beat_latency();
    return view_first_beat_edge[0] - first_chunk_full_edge() - FIRST_ISSUE_AFTER_FULL;
  endfunction

  // One whole view at full rate and the first chunks of the next, with the loaded window in chunks 12 to
  // 19. The next view gets a commit of its own, a random full-load set or the same one again, so that the
  // register port carries the same transfers at every geometry.
  task automatic full_rate_views(geometry_t geometry, bit random_next);
    geometry_t next;
    watchdog_ns = 90000.0;
    pattern_percent = 0;
    check_vectors();
    power_up();
    check_status("after power-up");
    check_id("after power-up");
    if (random_next) begin
      next = random_geometry(820, 2400, 1);
    end else begin
      next = geometry;
    end
    commit_geometry(geometry);
    wait_commit_settled();

    set_fill_chunks(CHUNKS_PER_VIEW + 2);
    window_from_beat = 12 * POSITIONS_PER_CHUNK;
    window_to_beat = 20 * POSITIONS_PER_CHUNK;

    // latency from the fill beat that completes the first chunk, pipeline idle
    wait_beats(1);
    figure_latency = first_beat_latency();

    wait_positions(POSITIONS_PER_VIEW / 3);
    commit_geometry(next);
    drain(200);
    if (!view_first_beat_edge.exists(1)) begin
      fail("the second view produced no beat");
    end
    if (windows_closed != 1) begin
      fail($sformatf("%0d loaded windows closed, expected one", windows_closed));
    end
    $display("FIGURE latency_cycles %0d", figure_latency);
    $display("FIGURE view_cycles %0d", view_first_beat_edge[1] - view_first_beat_edge[0]);
    snapshot(1'b0, "after the workload");
    check_status("after the workload");
  endtask

  task automatic test_workload();
    full_rate_views(fixed_geometry(FULL_LOAD_ORIGIN, FULL_LOAD_PITCH, FULL_LOAD_SLOPE), 1'b1);
  endtask

  // a signed decimal plusarg: 0 missing, 1 read, 2 not a decimal integer
  function automatic int decimal_plusarg(string name, output longint value);
    string text;
    int first;
    value = 0;
    if (!$value$plusargs({name, "=%s"}, text)) begin
      return 0;
    end
    first = text.len() > 0 && text[0] == "-";
    if (text.len() == first || text.len() > first + 18) begin
      return 2;
    end
    for (int i = first; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") begin
        return 2;
      end
      value = value * 10 + (text[i] - "0");
    end
    if (first) begin
      value = -value;
    end
    return 1;
  endfunction

  // The loaded window at any geometry, in register units. Origin and slope are signed and go into their
  // fields in two's complement.
  task automatic test_load_point();
    string names [3] = '{"pitch", "origin", "slope"};
    longint low [3] = '{0, -(longint'(1) << 19), -(longint'(1) << 11)};
    longint high [3] = '{(longint'(1) << 12) - 1, (longint'(1) << 19) - 1, (longint'(1) << 11) - 1};
    longint value [3];
    int status;
    for (int i = 0; i < 3; i++) begin
      status = decimal_plusarg(names[i], value[i]);
      if (status == 0) begin
        fail($sformatf("+%s is missing, load_point needs +pitch=N +origin=N +slope=N in register units", names[i]));
        return;
      end
      if (status == 2) begin
        fail($sformatf("+%s is not a decimal integer", names[i]));
        return;
      end
      if (value[i] < low[i] || value[i] > high[i]) begin
        fail($sformatf("+%s=%0d is outside its field, %0d to %0d", names[i], value[i], low[i], high[i]));
        return;
      end
    end
    $display("FIGURE load_point_pitch %0d", value[0]);
    $display("FIGURE load_point_origin %0d", value[1]);
    $display("FIGURE load_point_slope %0d", value[2]);
    full_rate_views(fixed_geometry(int'(value[1]), int'(value[0]), int'(value[2])), 1'b0);
  endtask

  // Cycles from each view's first beat to the next view's, less the stalls on the view's own beats, at
  // one position a cycle. A refused beat holds every later beat for one cycle, the next view's first beat
  // too, so a refusal of the last beat of a view counts for that view.
  function automatic void check_view_cycles();
    bit partial [int];
    bit change;
    longint raw;
    longint stalled;
    longint corrected;
    longint worst_partial;
    longint worst_change;
    worst_partial = -1;
    worst_change = -1;
    foreach (views[v]) begin
      if (views[v].chosen < 0) begin
        fail($sformatf("scenario error: the parameter set of view %0d is still open", v));
        return;
      end
      partial[v] = views[v].candidate[views[v].chosen].partial;
    end
    for (int v = 0; view_first_beat_edge.exists(v) && view_first_beat_edge.exists(v + 1); v++) begin
      raw = view_first_beat_edge[v + 1] - view_first_beat_edge[v];
      stalled = view_stalls.exists(v) ? view_stalls[v] : 0;
      corrected = raw - stalled;
      change = partial[v] != partial[v + 1] || (v > 0 && partial[v - 1] != partial[v]);
      $display("view %0d, %0s kernel%0s: %0d cycles to the next view's first beat with %0d stall cycles, %0d without them",
               v, partial[v] ? "two-row" : "four-row", change ? " at a change" : "", raw, stalled, corrected);
      if (corrected != POSITIONS_PER_VIEW) begin
        fail($sformatf("view %0d takes %0d cycles without its %0d stall cycles, expected %0d", v, corrected,
                       stalled, POSITIONS_PER_VIEW));
        return;
      end
      if (partial[v] && corrected > worst_partial) begin
        worst_partial = corrected;
      end
      if (change && corrected > worst_change) begin
        worst_change = corrected;
      end
    end
    if (worst_partial < 0 || worst_change < 0) begin
      fail("scenario error: no complete view with the two-row kernel or at a change of kernel");
      return;
    end
    $display("FIGURE view_cycles_partial %0d", worst_partial);
    $display("FIGURE view_cycles_change %0d", worst_change);
  endfunction

  task automatic test_partial();
    geometry_t low;
    geometry_t later [2];
    longint latency;
    watchdog_ns = 180000.0;
    power_up();

    // a partial view first: pitch 0.297, every fraction 0.5, some rows off the detector
    low = fixed_geometry((60 << 10) + 512, 304, 0);
    later[0] = random_geometry(1229, 2048, 2);
    later[1] = fixed_geometry(PARTIAL_LOAD_ORIGIN, PARTIAL_LOAD_PITCH, PARTIAL_LOAD_SLOPE);
    view_pattern[0] = PATTERN_POSITIVE;
    view_pattern[2] = PATTERN_RANDOM;
    nonzero_view = 0;
    pattern_percent = 20;
    commit_geometry(low);
    wait_commit_settled();

    // the third view, partial again, gives the partial-load window in its chunks 4 to 11
    set_fill_chunks(2 * CHUNKS_PER_VIEW + 13);
    window_from_beat = 2 * POSITIONS_PER_VIEW + 4 * POSITIONS_PER_CHUNK;
    window_to_beat = 2 * POSITIONS_PER_VIEW + 12 * POSITIONS_PER_CHUNK;

    // one-cycle stalls around each view boundary, the last at the boundary's issue
    for (int v = 0; v < 2; v++) begin
      foreach (boundary_offsets[i]) begin
        refuse_once(view_end(v) - 1 - boundary_offsets[i]);
      end
    end

    // the first chunk finds the pipeline idle, unless the commit held its start
    wait_beats(1);
    if (views[0].start_edge != first_chunk_full_edge() + FIRST_ISSUE_AFTER_FULL) begin
      fail("scenario error: the first view did not start on its last fill beat");
    end
    latency = first_beat_latency();

    for (int v = 0; v < 2; v++) begin
      wait_positions(view_end(v) - POSITIONS_PER_VIEW / 2);
      commit_geometry(later[v]);
    end
    drain(200);
    if (windows_closed != 1) begin
      fail("the partial-load window did not close");
    end
    check_view_cycles();
    $display("FIGURE latency_cycles_partial %0d", latency);

    // a core reset, then a partial chunk on outer registers left from full load
    nonzero_view = -1;
    core_reset_pulse(scenario_random(20));
    wait_ns(CORE_RESET_SEEN_NS);
    commit_geometry(random_geometry(300, 819));
    wait_commit_settled();
    set_fill_chunks(2);
    drain(200);
    check_status("after the partial views");
    if (stalls_view_boundary == 0) begin
      fail("no stall met a view boundary");
    end

    // that view to its end, then a view on a newly committed two-row set
    set_fill_chunks(CHUNKS_PER_VIEW + 1);
    wait_positions(POSITIONS_PER_VIEW / 2);
    commit_geometry(fixed_geometry((20 << 10) + 700, 600, 100));
    drain(200);
    if (!views.exists(1) || views[1].chosen < 0 || !views[0].candidate[views[0].chosen].partial
        || !views[1].candidate[views[1].chosen].partial
        || views[1].candidate[views[1].chosen] == views[0].candidate[views[0].chosen]) begin
      fail("scenario error: no two-row view on new parameters after a two-row view");
    end
    check_status("after two two-row views");
  endtask

  // configured, one chunk done, both halves free, fill streams quiet and the receiver ready
  task automatic test_idle();
    watchdog_ns = 20000.0;
    power_up();
    commit_geometry(fixed_geometry(IDLE_ORIGIN, IDLE_PITCH, IDLE_SLOPE));
    wait_commit_settled();
    set_fill_chunks(1);
    drain(0);
    fill_buses_held = 1'b1;
    wait_core(100);
    @(core_sample);
    if (!model_ready[0] || !model_ready[1] || next_fill_valid[0] || next_fill_valid[1] || !next_out_ready) begin
      fail("scenario error: the idle window opens with a fill half in use, a fill beat or the receiver not ready");
    end
    window_idle_request = 1'b1;
    expect_no_beats(WINDOW_CYCLES + 20, "in the idle window");
    if (windows_closed != 1) begin
      fail("the idle window did not close");
    end
    check_status("after the idle window");
  endtask

  // output data of one position under a given parameter set, from the samples that the fill drivers send
  function automatic logic [31:0] position_data(view_params_t params, int chunk, int index);
    coordinates_t view_coordinates;
    windows_t window;
    logic [31:0] data;
    int j;
    int k;
    j = index / POSITIONS_PER_CHANNEL;
    k = index % POSITIONS_PER_CHANNEL;
    view_coordinates = coordinates(params, CHUNK_CHANNELS * (chunk % CHUNKS_PER_VIEW) + j, LANES * k);
    window = sample_windows(view_coordinates, chunk, j);
    data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      data[16*lane +: 16] = lane_result(params, view_coordinates, window, lane);
    end
    return data;
  endfunction

  // Three views with one commit, in view 0, so that view 1 takes it and view 2 starts with no commit
  // pending. View 2 must run on the set of view 1, which lies in the other slot.
  task automatic test_three_views();
    geometry_t first;
    geometry_t second;
    view_params_t expected_set [3];
    int sampled;
    int differing;
    watchdog_ns = 150000.0;
    power_up();
    pattern_percent = 20;
    first = random_geometry(300, 819, 0);
    second = random_geometry(820, 3000, 0);
    commit_geometry(first);
    wait_commit_settled();
    set_fill_chunks(3 * CHUNKS_PER_VIEW);

    // one-cycle stalls around the start of view 2, where the slot takes its copy
    foreach (boundary_offsets[i]) begin
      refuse_once(view_end(1) - 1 - boundary_offsets[i]);
    end

    wait_positions(POSITIONS_PER_VIEW / 2);
    commit_geometry(second);
    drain(200);

    // every beat was compared as it left, so only the sets that the model chose are checked here
    expected_set[0] = make_params(first);
    expected_set[1] = make_params(second);
    expected_set[2] = expected_set[1];
    for (int v = 0; v < 3; v++) begin
      if (!views.exists(v) || views[v].candidates != 1 || views[v].candidate[0] != expected_set[v]) begin
        fail($sformatf("scenario error: view %0d did not run on the %s set alone", v, v ? "second" : "first"));
      end
    end
    if (beats_checked != 3 * POSITIONS_PER_VIEW) begin
      fail($sformatf("%0d beats checked, expected %0d", beats_checked, 3 * POSITIONS_PER_VIEW));
    end

    // view 2 on the first view's slot would have changed most beats
    sampled = 0;
    differing = 0;
    for (int number = 2 * POSITIONS_PER_VIEW; number < 3 * POSITIONS_PER_VIEW; number += 7) begin
      sampled++;
      if (position_data(expected_set[0], number / POSITIONS_PER_CHUNK, number % POSITIONS_PER_CHUNK)
          != position_data(expected_set[2], number / POSITIONS_PER_CHUNK, number % POSITIONS_PER_CHUNK)) begin
        differing++;
      end
    end
    $display("view 2 on the first set would differ in %0d of %0d sampled beats", differing, sampled);
    if (differing * 10 < sampled * 9) begin
      fail("scenario error: the two parameter sets give the same data in too many beats of view 2");
    end
    snapshot(1'b0, "after three views");
    check_status("after three views");
  endtask

  task automatic test_backpressure();
    longint chunk_end;
    watchdog_ns = 110000.0;
    power_up();
    pattern_percent = 30;
    commit_geometry(random_geometry(820, 2047));
    wait_commit_settled();
    set_fill_chunks(CHUNKS_PER_VIEW + 8);

    // one refused beat per chunk, at every phase of the last read of a half
    for (int q = 0; q < CHUNKS_PER_VIEW; q++) begin
      chunk_end = longint'(q + 1) * POSITIONS_PER_CHUNK;
      refuse_once(chunk_end - 1 - (q % 24));
    end
    foreach (boundary_offsets[i]) begin
      refuse_once(view_end(0) - 1 - boundary_offsets[i] - 1);
    end
    wait_positions(POSITIONS_PER_VIEW / 2);
    commit_geometry(random_geometry(400, 819));

    // then a receiver that waits for out_valid, slow fills and long stalls
    wait_beats(view_end(0) - 20);
    ready_mode = READY_AFTER_VALID;
    ready_percent = 55;
    gap_percent[0] = 25;
    gap_percent[1] = 40;
    for (int i = 0; i < 6; i++) begin
      wait_beats(view_end(0) + (i + 1) * 1500);
      ready_mode = READY_LOW;
      wait_core(60 + scenario_random(600));
      ready_mode = i % 2 ? READY_RANDOM : READY_AFTER_VALID;
      ready_percent = 30 + scenario_random(60);
    end
    drain(200);
    check_status("after the backpressure run");
    if (stalls_octet_change == 0 || stalls_half_release == 0 || stalls_view_boundary == 0) begin
      fail("the stalls missed a hazard of the design review");
    end
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] address;
    geometry_t geometry [4];
    int taken;
    watchdog_ns = 120000.0;
    power_up();
    check_status("after power-up");
    check_id("after power-up");
    check_shadow("after power-up");
    read_expect(ADDRESS_SATURATION, 32'h0, '1, "SATURATION after power-up");

    // shadow fields, byte offsets and unused addresses
    for (int i = 0; i < 6; i++) begin
      write_register(ADDRESS_ORIGIN | 12'(i % 4), next_random(scenario_random_state));
      write_register(ADDRESS_PITCH | 12'((i + 1) % 4), next_random(scenario_random_state));
      write_register(ADDRESS_SLOPE | 12'((i + 2) % 4), next_random(scenario_random_state));
      read_expect(ADDRESS_ORIGIN | 12'((i + 3) % 4), {12'h0, shadow_origin}, '1, "ORIGIN at a byte offset");
      check_shadow("after writes");
    end
    for (int i = 0; i < 10; i++) begin
      address = 12'h02C + 12'(4 * scenario_random(1013)) + 12'(i % 4);
      write_register(address, next_random(scenario_random_state));
      read_expect(address, 32'h0, '1, $sformatf("unused address %03h", address));
    end
    write_register(ADDRESS_ID, 32'hFFFF_FFFF);
    write_register(ADDRESS_KSCALE, 32'hFFFF_FFFF);
    write_register(ADDRESS_VIEWS, 32'hFFFF_FFFF);
    write_register(ADDRESS_FILL_ERRORS, 32'hFFFF_FFFF);
    write_register(ADDRESS_SATURATION, 32'hFFFF_FFFF);
    write_register(ADDRESS_SNAPSHOT, 32'hFFFF_FFFC);
    check_id("after a write");
    read_expect(ADDRESS_SATURATION | 12'h3, 32'h0, '1, "SATURATION after a write");
    check_shadow("after writes elsewhere");
    check_status("after writes elsewhere");

    // back-to-back transfers keep reg_req high
    register_burst(6);

    // a request dropped before its acknowledge gets none and writes nothing
    for (int hold = 1; hold <= 2; hold++) begin
      abandon_write(ADDRESS_PITCH, {20'h0, ~shadow_pitch}, hold);
      abandon_write(ADDRESS_STATUS, 32'h0000_0004, hold);
      check_shadow("after a dropped write");
      check_status("after a dropped write");
    end
    check_status("after a burst");

    // W1C: a zero leaves the bit, a one clears it
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFB);
    check_status("after writing zero to PARAMS_LOST");
    write_register(ADDRESS_STATUS, 32'h0000_0004);
    check_status("after clearing PARAMS_LOST");

    // commit, refusal while pending, shadow writes while pending
    for (int v = 0; v < 4; v++) begin
      geometry[v] = random_geometry(v % 2 ? 300 : 820, v % 2 ? 819 : 3000);
    end
    geometry[1].origin = geometry[0].origin + 20'(5 << 10) + 20'd333;
    commit_geometry(geometry[0]);
    check_status("with a commit pending");
    wait_ns(KSCALE_SETTLE_NS);
    check_kscale("of the first commit");
    write_geometry(random_geometry(0, 4095));
    check_shadow("written while a commit is pending");
    commit(1'b0);
    check_status("after a refused commit");
    check_kscale("after a refused commit");
    write_register(ADDRESS_STATUS, 32'h0000_0002);
    check_status("after clearing COMMIT_REFUSED");

    // fill errors in both banks, discarded beats of every kind
    inject(0, 1, 10, INJECT_WRONG_HALF, 0);
    inject(0, 1, 100, INJECT_DUPLICATE, 0);
    inject(0, 1, 300, INJECT_SKIP, 0);
    inject(0, 1, 301, INJECT_SKIP, 7);
    inject(0, 1, 511, INJECT_WRONG_HALF, 0);
    inject(1, 3, 0, INJECT_WRONG_HALF, 0);
    inject(1, 3, 200, INJECT_DUPLICATE, 3);
    inject(1, 3, 450, INJECT_SKIP, 60);
    inject(0, 5, 511, INJECT_DUPLICATE, 0);
    inject(1, 5, 511, INJECT_SKIP, 0);
    set_fill_chunks(2 * CHUNKS_PER_VIEW + 1);
    wait_positions(2 * POSITIONS_PER_CHUNK);
    snapshot(1'b0, "after direct errors");
    wait_positions(7 * POSITIONS_PER_CHUNK);
    snapshot(1'b1, "after errors in both banks, clearing");
    snapshot(1'b0, "after clearing the errors");
    inject(1, 12, 77, INJECT_DUPLICATE, 0);
    wait_positions(14 * POSITIONS_PER_CHUNK);
    check_snapshot_held("after a conjugate error");
    snapshot(1'b0, "after a conjugate error");
    snapshot(1'b1, "clearing again");

    // commits that race the starts of views 1 and 2, from well before and from just before
    write_geometry(geometry[1]);
    wait_positions(view_end(0) - 60);
    commit(1'b1);
    wait_positions(view_end(0) + 400);
    check_snapshot_held("after view 0 completed");
    taken = views[1].chosen;
    $display("commit 45 ns before view 1 starts: %s", taken == 1 ? "applied from view 1" : "applied from view 2");
    wait_ns(ACK_RETURN_NS);
    check_status("after the first racing commit");
    wait_positions(view_end(1) - POSITIONS_PER_VIEW / 2);
    write_geometry(geometry[2]);
    if (taken == 1) begin
      wait_positions(view_end(1) - 24);
      commit(1'b1);
      wait_positions(view_end(1) + 400);
      taken = views[2].chosen;
      $display("commit 5 ns before view 2 starts: %s", taken == 1 ? "applied from view 2" : "applied from view 3");
    end else begin
      commit(1'b0);
      check_status("after a commit refused behind the racing one");
      taken = 1;
    end
    wait_ns(ACK_RETURN_NS);
    check_status("after the second racing commit");

    // a commit just after view 2 starts waits for view 3, unless one is still waiting, and view 2 ends after
    // its first chunk
    write_geometry(geometry[3]);
    commit(taken == 1);
    drain(200);
    check_status("with a commit left for view 3");
    snapshot(1'b0, "after two views and a chunk");
  endtask

  task automatic abandon_write(logic [11:0] address, logic [31:0] data, int hold);
    int ticket;
    ticket = register_queued;
    register_queued++;
    register_jobs.push_back('{write: 1'b1, address: address, data: data, drop_after: hold});
    while (register_done <= ticket && !finished) begin
      @(posedge cfg_clk);
    end
    register_results.delete(ticket);
    wait_cfg(4);
  endtask

  task automatic register_burst(int count);
    logic [31:0] values [$];
    int first;
    first = register_queued;
    for (int i = 0; i < count; i++) begin
      register_jobs.push_back('{write: 1'b0, address: i % 2 ? ADDRESS_ID : ADDRESS_PITCH, data: 32'h0, drop_after: 0});
      register_queued++;
    end
    while (register_done < first + count && !finished) begin
      @(posedge cfg_clk);
    end
    for (int i = 0; i < count; i++) begin
      if (register_results[first + i] !== (i % 2 ? ID_VALUE : {20'h0, shadow_pitch})) begin
        fail($sformatf("burst read %0d returns %08h", i, register_results[first + i]));
      end
      register_results.delete(first + i);
    end
  endtask

  // a pitch whose KSCALE moves when the reciprocal mantissa is one LSB off
  function automatic bit kscale_sensitive(int pitch);
    int shift;
    longint mantissa;
    longint scaled;
    shift = leading_one(pitch);
    mantissa = reciprocal_mantissa(pitch);
    for (int delta = -1; delta <= 1; delta += 2) begin
      scaled = ((mantissa + delta) * 52429 + (longint'(1) << (9 + shift))) >> (10 + shift);
      if (scaled > 4096) begin
        scaled = 4096;
      end
      if (13'(scaled) != kscale_of(12'(pitch))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic test_core_reset();
    int pitches [$] = '{0, 1, 2, 3, 100, 511, 512, 818, 819, 820, 821, 1023, 1024, 1025, 1638, 2047, 2048, 3000,
                        4094, 4095};
    geometry_t geometry;
    int sensitive_pitches;
    watchdog_ns = 200000.0;
    power_up();
    pattern_percent = 30;

    // fills complete before the first commit: nothing may start
    write_geometry(random_geometry(820, 2000));
    set_fill_chunks(2);
    wait_both_halves_full();
    expect_no_beats(2500, "before the first commit");
    check_status("with both halves full and no commit");
    commit(1'b1);
    set_fill_chunks(6);
    wait_beats(2 * POSITIONS_PER_CHUNK + 500);

    // core reset in mid-traffic with a commit pending, then a fill and an access at once
    commit_geometry(random_geometry(300, 3000));
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    fork
      core_reset_pulse(10 + scenario_random(30));
      begin
        if (core_rst_n) begin
          @(negedge core_rst_n);
        end
        wait_core(2);
        set_fill_chunks(2);
        if (!core_rst_n) begin
          @(posedge core_rst_n);
        end
        check_status("in the first cycle after the core reset");
      end
    join
    ready_mode = READY_ALWAYS;
    wait_ns(CORE_RESET_SEEN_NS);
    check_status("after the core reset");
    wait_both_halves_full();
    expect_no_beats(1500, "after a core reset without a commit");
    check_shadow("after the core reset");
    commit_geometry(random_geometry(820, 3000));
    wait_beats(POSITIONS_PER_CHUNK + 100);

    // a commit while the core is in reset is refused
    assert_core_reset();
    wait_ns(CORE_RESET_SEEN_NS + 5.0);
    check_status("during a core reset");
    write_geometry(random_geometry(0, 4095));
    commit(1'b0);
    check_status("after a commit during a core reset");
    while (core_low_edges < CORE_RESET_CORE_CYCLES) begin
      @(posedge core_clk);
    end
    release_core_reset();
    note_core_reset();
    wait_ns(CORE_RESET_SEEN_NS);
    write_register(ADDRESS_STATUS, 32'h0000_0006);
    check_status("after clearing the sticky bits");

    // KSCALE of the holding set, one core reset per pitch to clear the pending commit
    for (int i = 0; i < 6; i++) begin
      pitches.push_back(scenario_random(4096));
    end
    foreach (pitches[i]) begin
      geometry = random_geometry(0, 4095);
      geometry.pitch = 12'(pitches[i]);
      commit_geometry(geometry);
      wait_ns(KSCALE_SETTLE_NS);
      check_kscale($sformatf("for pitch %0d", pitches[i]));
      check_status("with the commit pending");
      core_reset_pulse(scenario_random(8));
      wait_ns(CORE_RESET_SEEN_NS);
    end

    // every pitch at which one LSB of the register-side reciprocal shows in KSCALE, so each table entry is seen
    sensitive_pitches = 0;
    for (int pitch = 1; pitch < 4096; pitch++) begin
      if (!kscale_sensitive(pitch)) begin
        continue;
      end
      sensitive_pitches++;
      write_register(ADDRESS_PITCH, pitch);
      commit(1'b1);
      wait_ns(KSCALE_SETTLE_NS);
      check_kscale($sformatf("for pitch %0d", pitch));
      core_reset_pulse(0);
      wait_ns(CORE_RESET_SEEN_NS);
    end
    $display("KSCALE checked at %0d pitches next to a rounding step", sensitive_pitches);

    // the last commit runs a chunk
    commit_geometry(random_geometry(300, 3000));
    set_fill_chunks(1);
    drain(200);
    check_status("at the end");

    // snapshots that meet a core reset
    snapshot_sweep_core_reset();
    snapshot_in_core_reset();
    check_status("after the snapshots that met a core reset");
  endtask

  task automatic cfg_reset_with_access(int extra_cycles, bit in_tail, string where);
    fork
      cfg_reset_pulse(extra_cycles);
      begin
        if (cfg_rst_n) begin
          @(negedge cfg_rst_n);
        end
        request_in_reset_tail = in_tail;
        check_status({in_tail ? "raised in the last reset cycle " : "in the first cycle after a cfg reset ", where});
      end
    join
    check_shadow({"after a cfg reset ", where});
    read_expect(ADDRESS_KSCALE, 32'h0, '1, {"KSCALE after a cfg reset ", where});
    check_snapshot_held({"after a cfg reset ", where});
  endtask

  task automatic test_cfg_reset();
    geometry_t first;
    geometry_t second;
    longint start;
    watchdog_ns = 110000.0;
    power_up();
    pattern_percent = 10;
    first = random_geometry(820, 3000);
    commit_geometry(first);
    wait_commit_settled();
    set_fill_chunks(2 * CHUNKS_PER_VIEW + 1);
    wait_beats(3000);

    // mid-view: a cfg reset in each cfg cycle of the commit handshake loses the commit
    for (int k = 0; k < 12; k++) begin
      commit_geometry(random_geometry(0, 4095));
      wait_cfg(k);
      cfg_reset_with_access(k % 3 == 0 ? 0 : scenario_random(5), k % 2 == 1, $sformatf("%0d cycles after a commit", k));
    end
    check_status("after the cfg resets");

    // fills that complete around the release of the other half
    hold_base[0] = 1;
    hold_base[1] = 2;

    // a cfg reset while the acknowledge of view 1 returns
    if (positions_issued > POSITIONS_PER_VIEW / 2) begin
      fail("scenario error: the cfg resets of the commit handshake ran past the middle of view 0");
    end
    wait_positions(POSITIONS_PER_VIEW / 2);
    second = random_geometry(300, 3000);
    second.origin = first.origin + 20'(3 << 10);
    commit_geometry(second);
    wait_positions(view_end(0) + 3);
    cfg_reset_with_access(0, 1'b1, "while the acknowledge returns");

    // a cfg reset just before view 2 starts loses that commit
    wait_positions(view_end(0) + POSITIONS_PER_VIEW / 2);
    commit_geometry(random_geometry(0, 4095));
    wait_positions(view_end(1) - 40);
    cfg_reset_with_access(0, 1'b0, "just before a view start");
    drain(200);
    check_status("at the end");

    // a cfg reset with the pipeline idle between two chunks
    // Row 0 of channel 32 lies on the detector and the fraction steps by 0.05 row from channel to
    // channel, so weights left over from channel 31 would show in its first beat.
    core_reset_pulse(0);
    wait_ns(CORE_RESET_SEEN_NS);
    pattern_percent = 0;
    commit_geometry(fixed_geometry((44 << 10) + 300, 1500, 300));
    wait_commit_settled();
    set_fill_chunks(1);
    drain(200);
    cfg_reset_with_access(0, 1'b0, "with the pipeline idle");
    set_fill_chunks(2);
    drain(200);
    check_status("after the chunk that followed the idle cfg reset");
  endtask

  task automatic test_reset_min();
    geometry_t geometry;
    int pending;
    watchdog_ns = 80000.0;
    power_up();
    pattern_percent = 30;
    commit_geometry(random_geometry(300, 3000));
    wait_commit_settled();
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    gap_percent[0] = 20;
    gap_percent[1] = 20;
    set_fill_chunks(1000);

    // core reset alone at its minimum length, in a commit crossing or just after a view start
    for (int k = 0; k < 12; k++) begin
      if (k % 2 == 0) begin
        wait_core(200 + scenario_random(600));
        commit_if_free();
        wait_ns(cfg_period_ns * k / 4.0);
      end else begin
        wait_positions(1);
        wait_core(k * 3 - 3);
      end
      core_reset_pulse(0);
      wait_ns(CORE_RESET_SEEN_NS);
      check_status($sformatf("after a minimum core reset, step %0d", k));
      write_register(ADDRESS_STATUS, 32'h0000_0004);
      if (k % 2 == 0) begin
        set_fill_chunks(2);
        wait_both_halves_full();
        expect_no_beats(300, "after a minimum core reset");
        commit_geometry(random_geometry(0, 4095));
      end else begin
        commit_geometry(random_geometry(0, 4095));
        wait_commit_settled();
      end
      set_fill_chunks(1000);
    end

    // both resets at their minimum lengths, released apart or together
    for (int k = 0; k < 6; k++) begin
      wait_core(300 + scenario_random(900));
      commit_if_free();
      wait_ns(cfg_period_ns * scenario_random(8) / 2.0);
      fork
        core_reset_pulse(0);
        begin
          wait_ns(cfg_period_ns * (scenario_random(7) - 3) / 2.0 + 10.0);
          cfg_reset_pulse(k % 2 ? 0 : scenario_random(4));
        end
      join
      set_fill_chunks(2);
      lost_uncertain = 1'b1;
      wait_ns(CORE_RESET_SEEN_NS);
      check_shadow($sformatf("after both resets, step %0d", k));
      check_status($sformatf("after both resets, step %0d", k));
      write_register(ADDRESS_STATUS, 32'h0000_0006);
      wait_both_halves_full();
      expect_no_beats(300, "after both resets");
      commit_geometry(random_geometry(0, 4095));
      set_fill_chunks(1000);
    end

    // cfg reset alone at its minimum length in mid-view, then the chunks in flight
    wait_beats(2000);
    for (int k = 0; k < 10; k++) begin
      commit_if_free();
      wait_ns(cfg_period_ns * k / 2.0);
      cfg_reset_with_access(0, k % 2 == 0, $sformatf("of minimum length, step %0d", k));
      wait_core(100 + scenario_random(400));
    end
    set_fill_chunks((drive_chunk[0] > drive_chunk[1] ? drive_chunk[0] : drive_chunk[1]) + 1);
    drain(200);
  endtask

  // a commit whose outcome the model can tell: no view start may take a pending commit meanwhile
  task automatic commit_if_free();
    write_geometry(random_geometry(0, 4095));
    while (!finished && (pending_seen() == 2 || (pending_seen() == 1 && view_start_soon()))) begin
      @(posedge core_clk);
    end
    commit(pending_seen() == 0);
  endtask

  // pitch 1.5 with full-scale samples
  localparam int SATURATION_PITCH = 1536;
  localparam int SATURATION_ORIGIN = 13110;
  localparam int SATURATION_SLOPE = -52;
  localparam int SWEEP_ORIGIN = 903;

  // snapshot() has checked the flags against the reference, so another case is a bench error
  task automatic snapshot_expect(bit clear_flags, logic [LANES-1:0] lanes, string where);
    snapshot(clear_flags, where);
    if (snapshot_saturation !== lanes) begin
      fail($sformatf("scenario error: SATURATION %s reads %b, the case needs %b", where, snapshot_saturation, lanes));
    end
  endtask

  task automatic fill_and_drain(int chunks);
    set_fill_chunks(chunks);
    drain(20);
  endtask

  // Each vector is the only filled position of its chunk, at the last quotient inside or the first
  // outside the 16-bit range, and a clearing snapshot follows every chunk.
  localparam string SATURATION_VECTOR_FILE = "tests/cases/saturation_vectors.hex";
  localparam int SATURATION_VECTORS = 8;

  task automatic check_saturation_vectors();
    logic [$bits(saturation_vector_t)-1:0] lines [SATURATION_VECTORS];
    saturation_vector_t vector;
    int file;
    int channel;
    file = $fopen(SATURATION_VECTOR_FILE, "r");
    if (file == 0) begin
      fail({"cannot read ", SATURATION_VECTOR_FILE});
    end
    $fclose(file);
    for (int i = 0; i < SATURATION_VECTORS; i++) begin
      lines[i] = 'x;
    end
    $readmemh(SATURATION_VECTOR_FILE, lines);
    for (int i = 0; i < SATURATION_VECTORS; i++) begin
      vector = lines[i];
      if ($isunknown(vector) || int'(vector.chunk) != i || int'(vector.channel) / CHUNK_CHANNELS != i) begin
        fail($sformatf("%s: vector %0d is missing or not in chunk %0d", SATURATION_VECTOR_FILE, i, i));
      end
      channel = int'(vector.channel) % CHUNK_CHANNELS;
      for (int w = 0; w < WINDOW_ROWS; w++) begin
        vector_samples[vector_key(0, i, channel, int'(signed'(vector.n_direct)) - 1 + w)] =
            vector.window_direct[16*w +: 16];
        vector_samples[vector_key(1, i, channel, int'(signed'(vector.n_conjugate)) - 1 + w)] =
            vector.window_conjugate[16*w +: 16];
      end
    end

    vector = lines[0];
    view_pattern[0] = PATTERN_VECTORS;
    commit_geometry(fixed_geometry(int'(signed'(vector.origin)), int'(vector.pitch), int'(signed'(vector.slope))));
    wait_commit_settled();
    for (int i = 0; i < SATURATION_VECTORS && !finished; i++) begin
      vector_now = lines[i];
      vector_index = i;
      vector_seen = 1'b0;
      fill_and_drain(i + 1);
      if (!vector_seen) begin
        fail($sformatf("scenario error: no beat of saturation vector %0d", i));
      end
      snapshot(1'b1, $sformatf("after saturation vector %0d", i));
      vector_index = -1;
    end
    $display("saturation vectors: %0d positions at the clamp bounds of both lanes and signs match the model", SATURATION_VECTORS);

    // chunks from 0 again for the cases after
    core_reset_pulse(0);
    wait_ns(CORE_RESET_SEEN_NS);
  endtask

  // With every sample at 32767 the chunks 0 to 4 of the first view clamp lane 0, both lanes, neither,
  // lane 1 and both lanes.
  task automatic test_saturation();
    geometry_t geometry;
    stage_t waiting;
    int clamps;
    watchdog_ns = 100000.0;
    power_up();
    read_expect(ADDRESS_SATURATION, 32'h0, '1, "SATURATION after power-up");
    check_saturation_vectors();
    geometry = fixed_geometry(SATURATION_ORIGIN, SATURATION_PITCH, SATURATION_SLOPE);
    view_pattern[0] = PATTERN_MAXIMUM;
    commit_geometry(geometry);
    wait_commit_settled();

    // one chunk per case, a clear and the snapshot after it
    fill_and_drain(1);
    snapshot_expect(1'b0, 2'b01, "after a chunk that clamps lane 0");
    snapshot_expect(1'b1, 2'b01, "clearing, without a new saturation");
    snapshot_expect(1'b0, 2'b00, "after the clear");
    fill_and_drain(2);
    snapshot_expect(1'b1, 2'b11, "after a chunk that clamps both lanes, clearing");
    fill_and_drain(3);
    snapshot_expect(1'b0, 2'b00, "after a chunk that clamps neither lane");
    fill_and_drain(4);
    snapshot_expect(1'b0, 2'b10, "after a chunk that clamps lane 1");

    // cfg reset alone
    fork
      cfg_reset_pulse(0);
      begin
        @(negedge cfg_rst_n);
        read_expect(ADDRESS_SATURATION, 32'h0, '1, "SATURATION in the first cycle after a cfg reset");
      end
    join
    check_snapshot_held("after a cfg reset");
    snapshot_expect(1'b0, 2'b10, "after a cfg reset, with the core flags kept");

    // clear while the lanes are idle
    snapshot_expect(1'b1, 2'b10, "clearing while the lanes are idle");
    snapshot_expect(1'b0, 2'b00, "after a clear while the lanes were idle");

    // core reset while the lanes are idle, SATURATION holds the older snapshot until the next one
    fill_and_drain(5);
    snapshot_expect(1'b0, 2'b11, "after a second chunk that clamps both lanes");
    fork
      core_reset_pulse(0);
      begin
        @(posedge core_rst_n);
        read_expect(ADDRESS_SATURATION, 32'h3, '1, "SATURATION in the first cycle after a core reset");
      end
    join
    wait_ns(CORE_RESET_SEEN_NS);
    check_snapshot_held("after a core reset");
    snapshot_expect(1'b0, 2'b00, "after a core reset while the lanes were idle");
    commit_geometry(geometry);
    wait_commit_settled();
    fill_and_drain(1);
    snapshot_expect(1'b0, 2'b01, "after a core reset and a chunk that clamps lane 0");

    // both resets
    fork
      core_reset_pulse(0);
      cfg_reset_pulse(0);
      begin
        @(negedge cfg_rst_n);
        read_expect(ADDRESS_SATURATION, 32'h0, '1, "SATURATION in the first cycle after both resets");
      end
    join
    wait_ns(CORE_RESET_SEEN_NS);
    check_snapshot_held("after both resets");
    snapshot_expect(1'b0, 2'b00, "after both resets");
    commit_geometry(geometry);
    wait_commit_settled();
    fill_and_drain(1);
    snapshot_expect(1'b1, 2'b01, "after both resets and a chunk that clamps lane 0");

    // core reset alone in mid-traffic, both core flags set and lane 0 in SATURATION
    set_fill_chunks(4);
    while (!finished && (saturations[0].size() == 0 || saturations[1].size() == 0)) begin
      @(posedge core_clk);
    end
    wait_core(scenario_random(POSITIONS_PER_CHUNK / 4));
    if (expected.size() == 0) begin
      fail("scenario error: no positions in flight at the core reset in mid-traffic");
    end
    fork
      core_reset_pulse(0);
      begin
        @(posedge core_rst_n);
        read_expect(ADDRESS_SATURATION, 32'h1, '1, "SATURATION in the first cycle after a core reset in mid-traffic");
      end
    join
    wait_ns(CORE_RESET_SEEN_NS);
    check_snapshot_held("after a core reset in mid-traffic");
    snapshot_expect(1'b0, 2'b00, "after a core reset in mid-traffic");
    commit_geometry(geometry);
    wait_commit_settled();
    fill_and_drain(1);
    snapshot_expect(1'b0, 2'b01, "after a core reset in mid-traffic and a chunk that clamps lane 0");

    // The same with the receiver holding the pipeline and a position that clamps waiting for the
    // saturation stage. Its stale quotient must not set a flag once the reset ends.
    clamps = saturations[0].size() + saturations[1].size();
    set_fill_chunks(4);
    while (!finished && saturations[0].size() + saturations[1].size() == clamps) begin
      @(posedge core_clk);
    end
    ready_mode = READY_LOW;
    while (!model_stall && !finished) begin
      @(posedge core_clk);
    end
    for (int steps = 0; !finished; steps++) begin
      waiting = stage[SATURATION_STAGE-1];
      if (waiting.valid && expected[expected_index(waiting.number)].clamped[0] != '0) begin
        break;
      end
      if (steps == POSITIONS_PER_CHUNK) begin
        fail("scenario error: no clamp reached the saturation stage of the held pipeline");
      end
      ready_pulse_edge = core_edge + 1;
      wait_core(4);
    end
    fork
      core_reset_pulse(0);
      begin
        @(posedge core_rst_n);
        read_expect(ADDRESS_SATURATION, 32'h1, '1, "SATURATION in the first cycle after a core reset of a held pipeline");
      end
    join
    ready_mode = READY_ALWAYS;
    wait_ns(CORE_RESET_SEEN_NS);
    snapshot_expect(1'b0, 2'b00, "after a core reset with a clamp waiting for the saturation stage");
    commit_geometry(geometry);
    wait_commit_settled();
    fill_and_drain(1);
    snapshot_expect(1'b0, 2'b01, "after a core reset of a held pipeline and a chunk that clamps lane 0");

    // cfg reset alone in mid-traffic, in the chunk that clamps neither lane
    set_fill_chunks(4);
    wait_positions(2 * POSITIONS_PER_CHUNK + POSITIONS_PER_CHUNK / 4);
    fork
      cfg_reset_pulse(0);
      begin
        @(negedge cfg_rst_n);
        read_expect(ADDRESS_SATURATION, 32'h0, '1, "SATURATION in the first cycle after a cfg reset in mid-traffic");
      end
    join
    check_snapshot_held("after a cfg reset in mid-traffic");
    snapshot_expect(1'b0, 2'b11, "after a cfg reset in mid-traffic, with the core flags kept");
    if (positions_issued >= 3 * POSITIONS_PER_CHUNK) begin
      fail("scenario error: the chunk that clamps lane 1 started before the snapshot after the cfg reset");
    end
    drain(20);
    snapshot_expect(1'b1, 2'b11, "after the chunk that clamps lane 1, clearing");
    snapshot_expect(1'b0, 2'b00, "after the clear");

    // A snapshot pending when a core reset starts may return the core's copy of the last capture, which a
    // cfg reset has cleared. The capture before the cfg reset leaves the core's acknowledge toggle high, so
    // the core reset flips it, and the reset is swept across the crossing of the request.
    core_reset_pulse(0);
    wait_ns(CORE_RESET_SEEN_NS);
    for (int step = 0; step < 14; step++) begin
      commit_geometry(geometry);
      wait_commit_settled();
      fill_and_drain(1);
      snapshot_expect(1'b1, 2'b01, $sformatf("before the cfg reset of pending snapshot step %0d", step));
      cfg_reset_pulse(0);
      fork
        write_register(ADDRESS_SNAPSHOT, 32'h0000_0001);
        begin
          @(posedge reg_req);
          wait_ns(1.25 * step);
          core_reset_pulse(0);
        end
      join
      wait_ns(CORE_RESET_SEEN_NS);
      read_expect(ADDRESS_STATUS, 32'h0, 32'(1 << STATUS_SNAPSHOT_PENDING),
                  $sformatf("SNAPSHOT_PENDING after a core reset in pending snapshot step %0d", step));
      check_snapshot_held($sformatf("after a core reset in pending snapshot step %0d", step));
    end
  endtask

  // RTL runs compare the sweep with the capture cycle seen inside the design
  int sweep_step = -1;
  bit sweep_done = 0;
  int sweep_both_step [LANES] = '{default: -1};

  // single steps of the held pipeline until a position that clamps both lanes waits for the saturation stage
  task automatic advance_to_clamp();
    stage_t waiting;
    forever begin
      waiting = stage[SATURATION_STAGE-1];
      if (waiting.valid && expected[expected_index(waiting.number)].clamped[0] == '1) begin
        break;
      end
      ready_pulse_edge = core_edge + 1;
      wait_core(4);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (saturations[lane].size() > 0 || saturation_unknown[lane]) begin
        fail("scenario error: a position clamped between sweep steps");
      end
    end
  endtask

  // The capture cycle of a snapshot request depends on the phase of cfg_clk to core_clk, which repeats
  // exactly every 217 cfg_clk cycles at the nominal periods. Every step starts at the same phase and lets
  // one position pass the saturation stage, one core cycle later than in the step before.
  task automatic test_saturation_sweep();
    localparam int STEPS = 52;
    localparam int FIRST_PULSE = 18;
    real repeat_ns;
    real start_ns;
    real cycles;
    real phase;
    real pass_ns [STEPS];
    longint expected_number;
    logic [LANES-1:0] this_snapshot [STEPS];
    logic [LANES-1:0] next_snapshot [STEPS];
    int kind;
    int previous;
    int both_steps;
    string outcomes;
    watchdog_ns = 80000.0;

    repeat_ns = 0.0;
    for (int n = 1; n <= 1000 && repeat_ns == 0.0; n++) begin
      cycles = n * cfg_period_ns / core_period_ns;
      if (cycles - $floor(cycles + 0.5) < 1.0e-6 && cycles - $floor(cycles + 0.5) > -1.0e-6) begin
        repeat_ns = n * cfg_period_ns;
      end
    end
    if (repeat_ns == 0.0) begin
      fail("scenario error: the clock phases do not repeat within 1000 cfg_clk cycles");
    end

    power_up();
    view_pattern[0] = PATTERN_MINIMUM;
    commit_geometry(fixed_geometry(SWEEP_ORIGIN, SATURATION_PITCH, 0));
    wait_commit_settled();

    // the first beat is refused and the pipeline holds
    ready_mode = READY_LOW;
    set_fill_chunks(1);
    while (!model_stall && !finished) begin
      @(posedge core_clk);
    end
    snapshot(1'b1, "before the sweep");

    // a cfg_clk edge at least 0.15 ns from any core_clk edge
    do begin
      @(posedge cfg_clk);
      phase = $realtime / core_period_ns - $floor($realtime / core_period_ns) - 0.5;
    end while (phase * core_period_ns < 0.15 && phase * core_period_ns > -0.15);
    start_ns = $realtime;

    for (int k = 0; k < STEPS; k++) begin
      advance_to_clamp();
      wait_ns(start_ns + repeat_ns * ($floor(($realtime - start_ns) / repeat_ns) + 1.0) - $realtime);
      sweep_step = k;
      expected_number = longint'(stage[SATURATION_STAGE-1].number);
      ready_pulse_edge = core_edge + 1 + FIRST_PULSE + k;
      snapshot(1'b1, $sformatf("in sweep step %0d", k));
      if (saturation_number != expected_number || saturation_edge != ready_pulse_edge + 2) begin
        fail($sformatf("scenario error: sweep step %0d passed position %0d at cycle %0d, expected %0d at %0d", k,
                       saturation_number, saturation_edge, expected_number, ready_pulse_edge + 2));
      end
      pass_ns[k] = edge_ns[saturation_edge % 4096] - snapshot_request_ns;
      this_snapshot[k] = snapshot_saturation;
      snapshot(1'b1, $sformatf("after sweep step %0d", k));
      next_snapshot[k] = snapshot_saturation;
      sweep_step = -1;
    end
    if (pass_ns[0] >= 0.0 || pass_ns[STEPS-1] < SNAPSHOT_WINDOW_NS) begin
      fail($sformatf("scenario error: the sweep passes from %0.3f to %0.3f ns after the request, short of the window",
                     pass_ns[0], pass_ns[STEPS-1]));
    end

    // this snapshot only (0), both (1), the next only (2), in that order with exactly one step in both
    for (int lane = 0; lane < LANES; lane++) begin
      previous = 0;
      both_steps = 0;
      outcomes = "";
      for (int k = 0; k < STEPS; k++) begin
        kind = this_snapshot[k][lane] ? (next_snapshot[k][lane] ? 1 : 0) : 2;
        outcomes = {outcomes, kind == 0 ? "T" : (kind == 1 ? "B" : "N")};
        if (kind < previous) begin
          fail($sformatf("lane %0d: sweep step %0d (%0.3f ns after the request) is in an earlier snapshot than step %0d",
                         lane, k, pass_ns[k], k - 1));
        end
        if (kind == 1) begin
          both_steps++;
          sweep_both_step[lane] = k;
        end
        previous = kind;
      end
      $display("saturation sweep, lane %0d, from %0.3f ns after the request in steps of one cycle (T this snapshot, B both, N next): %s",
               lane, pass_ns[0], outcomes);
      if (both_steps != 1) begin
        fail($sformatf("lane %0d: %0d sweep steps show the saturation in the clearing snapshot and after it, expected one",
                       lane, both_steps));
      end
    end
    sweep_done = 1'b1;

    ready_mode = READY_ALWAYS;
    drain(20);
    snapshot(1'b0, "after the sweep");
  endtask

  // VIEWS, FILL_ERRORS and SATURATION as one snapshot
  typedef struct packed {
    logic [15:0] views;
    logic [1:0] errors;
    logic [LANES-1:0] saturation;
  } snapshot_set_t;

  function automatic string set_text(snapshot_set_t set);
    return $sformatf("VIEWS %0d, FILL_ERRORS %b, SATURATION %b", set.views, set.errors, set.saturation);
  endfunction

  task automatic read_snapshot_set(string where, output snapshot_set_t set);
    logic [31:0] value [3];
    read_register(ADDRESS_VIEWS, value[0]);
    read_register(ADDRESS_FILL_ERRORS, value[1]);
    read_register(ADDRESS_SATURATION, value[2]);
    if (value[0][31:16] !== '0 || value[1][31:2] !== '0 || value[2][31:LANES] !== '0) begin
      fail($sformatf("VIEWS, FILL_ERRORS and SATURATION %s read %08h, %08h and %08h", where, value[0], value[1],
                     value[2]));
    end
    set = '{views: value[0][15:0], errors: value[1][1:0], saturation: value[2][LANES-1:0]};
  endtask

  // RTL runs compare each step with the capture seen inside the design
  localparam int RESET_SWEEP_STEPS = 24;
  localparam int OUTCOME_KEPT = 0;
  localparam int OUTCOME_THIS = 1;
  int reset_sweep_step = -1;
  bit reset_sweep_done = 0;
  int reset_sweep_outcome [RESET_SWEEP_STEPS];

  // a wrong-half word in a bank, and the first chunk, in which lane 0 must clamp
  task automatic sweep_flags(logic [1:0] errors, bit saturation);
    for (int b = 0; b < 2; b++) begin
      if (errors[b]) begin
        inject(b, 0, 0, INJECT_WRONG_HALF, 0);
        fill_limit[b] = 1;
      end
    end
    if (saturation) begin
      commit_geometry(fixed_geometry(SATURATION_ORIGIN, SATURATION_PITCH, SATURATION_SLOPE));
      wait_commit_settled();
      set_fill_chunks(1);
    end
    drain(20);
  endtask

  // The write takes effect at the third cfg_clk edge after reg_req rises and the request toggles at the
  // fourth. Step k asserts the core reset k + 0.5 core_clk cycles after the first core_clk edge that
  // follows it. The core's flags of each step differ from the registers in FILL_ERRORS and SATURATION,
  // and from the first snapshot in VIEWS as well, so that a torn or cleared set shows. The core's
  // acknowledge toggle is low at each reset, so a reset before the capture leaves no acknowledge.
  task automatic snapshot_sweep_core_reset();
    geometry_t geometry;
    snapshot_set_t kept;
    geometry = fixed_geometry(SATURATION_ORIGIN, SATURATION_PITCH, SATURATION_SLOPE);
    view_pattern[0] = PATTERN_MAXIMUM;

    // one whole view with clamps in both lanes and an error in each bank
    core_reset_pulse(0);
    wait_ns(CORE_RESET_SEEN_NS);
    commit_geometry(geometry);
    wait_commit_settled();
    inject(0, 3, 40, INJECT_WRONG_HALF, 0);
    inject(1, 7, 90, INJECT_DUPLICATE, 0);
    fill_and_drain(CHUNKS_PER_VIEW);
    snapshot(1'b0, "after a view with clamps and fill errors");
    kept = '{views: snapshot_views, errors: snapshot_errors, saturation: snapshot_saturation};
    if (kept.views == 0 || kept.errors != 2'b11 || kept.saturation != 2'b11) begin
      fail($sformatf("scenario error: the snapshot before the sweep reads %s", set_text(kept)));
    end
    core_reset_pulse(0);
    wait_ns(CORE_RESET_SEEN_NS);
    reset_sweep(1'b0, RESET_SWEEP_STEPS);
    reset_sweep_done = 1'b1;

    // Again across the first steps, each after a snapshot of one error flag, which leaves the
    // toggle high. A reset before the capture returns it, and the register side may load the
    // core's copy of that snapshot.
    reset_sweep(1'b1, TOGGLE_SWEEP_STEPS);
  endtask

  localparam int TOGGLE_SWEEP_STEPS = 6;

  task automatic reset_sweep(bit toggle_high, int steps);
    snapshot_set_t kept;
    snapshot_set_t this_capture;
    snapshot_set_t found;
    int outcome;
    int counts [2];
    string outcomes;
    int first_bank;
    string sweep;
    sweep = toggle_high ? "snapshot sweep with the toggle high" : "snapshot sweep";
    kept = '{views: snapshot_views, errors: snapshot_errors, saturation: snapshot_saturation};
    counts = '{0, 0};
    for (int step = 0; step < steps; step++) begin
      fill_limit = '{0, 0};
      if (toggle_high) begin
        first_bank = step % 2;
        sweep_flags(2'(1 << first_bank), 1'b0);
        snapshot(1'b0, $sformatf("before %s step %0d", sweep, step));
        kept = '{views: snapshot_views, errors: snapshot_errors, saturation: snapshot_saturation};
        if (kept.views != 16'h0 || kept.errors != 2'(1 << first_bank) || kept.saturation != 2'b00) begin
          fail($sformatf("scenario error: the snapshot before %s step %0d reads %s", sweep, step, set_text(kept)));
        end
        this_capture = '{views: 16'h0, errors: 2'b11, saturation: 2'b01};
        sweep_flags(2'(1 << (1 - first_bank)), 1'b1);
      end else begin
        this_capture.views = '0;
        this_capture.errors = kept.errors == 2'b01 ? 2'b10 : 2'b01;
        this_capture.saturation = kept.saturation == '0 ? 2'b01 : 2'b00;
        sweep_flags(this_capture.errors, this_capture.saturation != '0);
      end
      found.views = '0;
      for (int b = 0; b < 2; b++) begin
        found.errors[b] = error_ns[b].size() > 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        found.saturation[lane] = saturations[lane].size() > 0 || saturation_unknown[lane];
      end
      if (found != this_capture) begin
        fail($sformatf("scenario error: %s step %0d set %s, the step needs %s", sweep, step, set_text(found),
                       set_text(this_capture)));
      end

      reset_sweep_step = toggle_high ? -1 : step;
      fork
        write_register(ADDRESS_SNAPSHOT, {30'h0, step % 2 == 1, 1'b1});
        begin
          @(posedge reg_req);
          wait_cfg(4);
          @(posedge core_clk);
          core_reset_pulse(0, core_period_ns * (step + 0.5));
        end
      join
      reset_sweep_step = -1;
      wait_ns(CORE_RESET_SEEN_NS);
      read_expect(ADDRESS_STATUS, 32'h0, 32'(1 << STATUS_SNAPSHOT_PENDING),
                  $sformatf("SNAPSHOT_PENDING after a core reset in %s step %0d", sweep, step));
      read_snapshot_set($sformatf("after a core reset in %s step %0d", sweep, step), found);

      // all three registers from one source
      if (found == this_capture) begin
        outcome = OUTCOME_THIS;
      end else if (found == kept) begin
        outcome = OUTCOME_KEPT;
      end else begin
        fail($sformatf("%s step %0d reads %s, expected this capture (%s) or the kept values (%s)", sweep, step,
                       set_text(found), set_text(this_capture), set_text(kept)));
        outcome = OUTCOME_KEPT;
      end
      if (!toggle_high) begin
        reset_sweep_outcome[step] = outcome;
      end
      counts[outcome]++;
      outcomes = {outcomes, outcome == OUTCOME_THIS ? "T" : "K"};
      kept = found;
      snapshot_views = found.views;
      snapshot_errors = found.errors;
      snapshot_saturation = found.saturation;
    end
    $display("%s, reset from 0.5 to %0.1f core cycles after the request can first reach the core (T this capture, K kept): %s, %0d T, %0d K",
             sweep, steps - 0.5, outcomes, counts[OUTCOME_THIS], counts[OUTCOME_KEPT]);
    if (counts[OUTCOME_THIS] == 0 || counts[OUTCOME_KEPT] == 0) begin
      fail($sformatf("scenario error: the %s did not cross the capture of the request", sweep));
    end
  endtask

  // A SNAPSHOT write during a core reset is acknowledged and dropped, so the registers keep their values
  // and nothing clears the core's flags after the reset. The STATUS read follows each write without a gap.
  task automatic snapshot_in_core_reset();
    logic [31:0] status;
    int first;
    geometry_t geometry;
    geometry = fixed_geometry(SATURATION_ORIGIN, SATURATION_PITCH, SATURATION_SLOPE);
    assert_core_reset();
    wait_ns(CORE_RESET_SEEN_NS + 5.0);
    check_status("during a core reset, before a snapshot write");
    for (int clear = 0; clear < 2; clear++) begin
      first = register_queued;
      register_jobs.push_back('{write: 1'b1, address: ADDRESS_SNAPSHOT, data: {30'h0, clear[0], 1'b1}, drop_after: 0});
      register_jobs.push_back('{write: 1'b0, address: ADDRESS_STATUS, data: 32'h0, drop_after: 0});
      register_queued += 2;
      while (register_done < first + 2 && !finished) begin
        @(posedge cfg_clk);
      end
      status = register_results[first + 1];
      register_results.delete(first);
      register_results.delete(first + 1);
      if (status[STATUS_CORE_IN_RESET] !== 1'b1 || status[STATUS_SNAPSHOT_PENDING] !== 1'b0) begin
        fail($sformatf("STATUS in the cycle after SNAPSHOT %0d was written during a core reset reads %02h, expected CORE_IN_RESET 1 and SNAPSHOT_PENDING 0",
                       clear ? 3 : 1, status));
      end
      check_status($sformatf("after SNAPSHOT %0d was written during a core reset", clear ? 3 : 1));
    end
    while (core_low_edges < CORE_RESET_CORE_CYCLES) begin
      @(posedge core_clk);
    end
    release_core_reset();
    note_core_reset();
    wait_ns(CORE_RESET_SEEN_NS);
    check_status("after snapshot writes during a core reset");
    check_snapshot_held("after snapshot writes during a core reset");

    // a clamp after the reset stays until a clear
    commit_geometry(geometry);
    wait_commit_settled();
    fill_and_drain(1);
    snapshot_expect(1'b0, 2'b01, "after snapshot writes during a core reset and a chunk that clamps lane 0");
    snapshot_expect(1'b0, 2'b01, "again after snapshot writes during a core reset");
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "load_point": test_load_point();
      "partial": test_partial();
      "idle": test_idle();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "reset_min": test_reset_min();
      "three_views": test_three_views();
      "saturation": test_saturation();
      "saturation_sweep": test_saturation_sweep();
      default: fail({"unknown test ", test_name});
    endcase
  endtask

  // clocks, options and watchdog

  initial begin
    real core_half;
    real cfg_phase;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.868;
    end
    cfg_period_ns = 5.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    core_random_state = mix(seed ^ 32'h00c0_4e00);
    cfg_random_state = mix(seed ^ 32'h00cf_9000);
    scenario_random_state = mix(seed ^ 32'h5ce4_a410);
    core_half = core_period_ns / 2.0;
    cfg_phase = cfg_period_ns * scenario_random(1000) / 1000.0;
    cfg_offset_ns = cfg_phase;
    fork
      forever begin
        #(core_half - SAMPLE_LEAD_NS);
        ->core_sample;
        #(SAMPLE_LEAD_NS);
        core_clk = 1'b1;
        #(core_half);
        core_clk = 1'b0;
      end
      begin
        #(cfg_phase);
        forever begin
          #(cfg_period_ns / 2.0 - SAMPLE_LEAD_NS);
          ->cfg_sample;
          #(SAMPLE_LEAD_NS);
          cfg_clk = 1'b1;
          #(cfg_period_ns / 2.0);
          cfg_clk = 1'b0;
        end
      end
    join_none
  end

  initial begin
    scan_in = '0;
    out_ready = 1'b1;
    next_out_ready = 1'b1;
    next_reg_req = 1'b0;
    next_reg_write = 1'b0;
    next_reg_addr = '0;
    next_reg_wdata = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    for (int b = 0; b < 2; b++) begin
      fill_valid[b] = 1'b0;
      fill_data[b] = '0;
      fill_address[b] = '0;
      fill_half_select[b] = 1'b0;
      next_fill_valid[b] = 1'b0;
      next_fill_data[b] = '0;
      next_fill_address[b] = '0;
      next_fill_half[b] = 1'b0;
      gap_percent[b] = 0;
    end
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    pattern_percent = 0;
    commit_cancel_ns = 1.0e18;
    commit_consumed_ns = -1.0e18;
    core_reset_release_ns = -1.0e18;
    core_reset_assert_ns = -1.0e18;
    views_before_reset = 0;
    epoch = 0;

    // a falling edge, so that the asynchronous resets act before the first sample from any start state
    #0.1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_reset_assert_ns = $realtime;
    cfg_reset_assert_ns = $realtime;
    #0.9;
    if (EXPECTED_ALL_LAYER < 0 || EXPECTED_ALL_LAYER > 255 || EXPECTED_METAL < 0 || EXPECTED_METAL > 15) begin
      fail($sformatf("no expected ID revision fields from the build (EXPECTED_ALL_LAYER_REVISION %0d, EXPECTED_METAL_REVISION %0d)",
                     EXPECTED_ALL_LAYER, EXPECTED_METAL));
    end else begin
      run_test();
    end
    $display("summary: %0d beats checked in %0d views, %0d stall cycles (%0d at an octet change, %0d at a half release, %0d at a view start), %0d discarded fill beats, %0d commits taken and %0d refused, %0d core and %0d cfg resets",
             beats_checked, views_started, stalls, stalls_octet_change, stalls_half_release, stalls_view_boundary,
             bad_beats_sent[0] + bad_beats_sent[1], commits_accepted, commits_refused, core_resets, cfg_resets);
    if (!finished) begin
      $display("BENCH PASS");
      finished = 1'b1;
      $finish;
    end
  end

  initial begin
    #1;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
  end

endmodule
