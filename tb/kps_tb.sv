// Self-checking top-level testbench of kps_top
`timescale 1ns / 1ps

`ifndef KPS_LANES
`define KPS_LANES 6
`endif

module kps_tb;

  import kps_tb_stream::*;
  import kps_tb_model::*;

  localparam int LANES = `KPS_LANES;
  localparam int SCAN_WIDTH = 32 * LANES - 8;
  localparam int RECORDS = 8 * LANES;
  localparam real GOAL_GBPS_PER_LANE = 3.94;
  localparam int STALL_LIMIT = 4000;
  localparam int CYCLE_LIMIT = 200000;
  localparam int CASE_ENTRIES = 65536;

  typedef enum {READY_ALWAYS, READY_NEVER, READY_TOGGLE, READY_RANDOM} ready_policy_t;

  // design under test
  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic [255:0]          in_tdata = '0;
  logic [31:0]           in_tkeep = '0;
  logic [8:0]            in_tuser = '0;
  logic                  in_tlast = 1'b0;
  logic                  in_tvalid = 1'b0;
  logic                  in_tready;
  logic [63:0]           out_data;
  logic                  out_valid;
  logic                  out_ready = 1'b0;
  logic                  scan_en = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  logic [SCAN_WIDTH-1:0] scan_out;

  kps_top dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_tdata  (in_tdata),
    .in_tkeep  (in_tkeep),
    .in_tuser  (in_tuser),
    .in_tlast  (in_tlast),
    .in_tvalid (in_tvalid),
    .in_tready (in_tready),
    .out_data  (out_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // clock
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // bench state
  kps_model      model;
  kps_stream     stream;
  kps_stream     pacing;
  kps_beat_t     beat_queue[$];
  logic [63:0]   expected[$];
  bit            model_feeds_expected = 1'b1;
  bit            presenting = 1'b0;
  bit            word_offered = 1'b0;
  logic [63:0]   offered_word = '0;
  int            last_accept = 0;
  bit            failed = 1'b0;
  int            cycle = 0;
  int            idle_cycles = 0;

  // pacing controls, set by the tests
  int            gap_percent = 0;
  ready_policy_t ready_policy = READY_ALWAYS;
  int            ready_percent = 50;
  bit            hold_watchdog = 1'b0;

  // reset controls and release tracking
  int            reset_request = 3;
  bit            reset_pattern[$];
  bit            reset_on_ingress = 1'b0;
  bit            reset_on_egress = 1'b0;
  bit            reset_seen = 1'b0;
  int            high_edges = 0;
  bit            ready_risen = 1'b0;
  int            resets = 0;

  // counters and rate windows
  int            beats_accepted = 0;
  int            beats_lost = 0;
  int            words_checked = 0;
  int            words_at_reset = 0;
  longint        window_bytes[16];
  int            window_beats[16];
  int            window_first[16];
  int            window_last[16];

  // transfers at the lane ports
  localparam byte PORT_CHUNK = 0;
  localparam byte PORT_LAST = 1;
  localparam byte PORT_CLOSE = 2;

  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0]      lane_close;
  logic [LANES-1:0]      lane_last;
  logic [LANES-1:0][2:0] lane_bytes;
  int            port_chunks = 0;
  longint        port_bytes = 0;
  int            port_open_chunks = -1;
  int            port_close_chunks = -1;
  int            port_open_cycle = -1;
  int            port_close_cycle = -1;
  longint        port_open_bytes = 0;
  longint        port_close_bytes = 0;
  bit            port_logging = 1'b0;

  // One log for all lanes: Verilator 5.046 loses pushes to an unpacked
  // array of queues indexed by a variable.
  typedef struct {
    int  lane;
    int  cycle;
    byte kind;
    byte size;
  } port_transfer_t;

  port_transfer_t port_log[$];

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("FAIL at cycle %0d: %s", cycle, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic string describe(logic [63:0] word);
    string slots = "";
    for (int position = 0; position < 8; position++) slots = {slots, $sformatf("%0d", word[3*position+:3])};
    return $sformatf("tag %08h count %0d truncated %0d reserved %0d slots %s",
                     word[63:32], word[27:24], word[28], word[31:29], slots);
  endfunction

  // scoreboard
  function automatic void accept_beat(kps_beat_t beat);
    beats_accepted++;
    if (beat.mark != 0) begin
      if (window_beats[beat.mark] == 0) window_first[beat.mark] = last_accept;
      window_last[beat.mark] = cycle;
      window_beats[beat.mark]++;
      if (!beat.user[8]) window_bytes[beat.mark] += $countones(beat.keep);
    end
    last_accept = cycle;
    if (model_feeds_expected) begin
      model.push_beat(beat.data, beat.keep, beat.user, beat.last);
      while (model.words.size() > 0) expected.push_back(model.words.pop_front());
    end
  endfunction

  function automatic void check_word(logic [63:0] word);
    if (expected.size() == 0) begin
      fail($sformatf("unexpected word %016h (%s)", word, describe(word)));
      return;
    end
    if (word !== expected[0]) begin
      fail($sformatf("word %0d is %016h (%s), expected %016h (%s)",
                     words_checked, word, describe(word), expected[0], describe(expected[0])));
      return;
    end
    void'(expected.pop_front());
    words_checked++;
  endfunction

  // A lane port transfer is counted in the cycle whose rising edge takes it,
  // as an ingress transfer is. Each end of the lanes' window falls in the
  // cycle in which their chunk count first reaches its mark.
  function automatic void sample_lane_ports();
    for (int lane = 0; lane < LANES; lane++) begin
      byte kind;
      if (lane_valid[lane] !== 1'b1) continue;
      if (lane_close[lane] === 1'b1) begin
        kind = PORT_CLOSE;
      end else begin
        port_chunks++;
        port_bytes += 64'(lane_bytes[lane]);
        kind = lane_last[lane] === 1'b1 ? PORT_LAST : PORT_CHUNK;
      end
      if (port_logging) port_log.push_back('{lane, cycle, kind, kind == PORT_CLOSE ? 8'd0 : 8'(lane_bytes[lane])});
    end
    if (port_open_cycle < 0 && port_open_chunks >= 0 && port_chunks >= port_open_chunks) begin
      port_open_cycle = cycle;
      port_open_bytes = port_bytes;
    end
    if (port_close_cycle < 0 && port_close_chunks >= 0 && port_chunks >= port_close_chunks) begin
      port_close_cycle = cycle;
      port_close_bytes = port_bytes;
    end
  endfunction

  // Inputs are driven and outputs sampled on the falling edge, so a transfer
  // on the next rising edge is known here and no race with the design arises.
  always @(negedge clk) begin
    bit edge_low;
    bit next_low;
    bit ingress_take;
    bit egress_take;

    cycle++;
    if (cycle > CYCLE_LIMIT) fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
    sample_lane_ports();

    // outputs after the edge just passed
    edge_low = !rst_n;
    if (edge_low) begin
      reset_seen = 1'b1;
      high_edges = 0;
      ready_risen = 1'b0;
      if (in_tready !== 1'b0 || out_valid !== 1'b0)
        fail("in_tready or out_valid is not low after an edge that samples rst_n low");
    end else if (reset_seen) begin
      if (high_edges < 1000) high_edges++;
      if (high_edges <= 2 && (in_tready !== 1'b0 || out_valid !== 1'b0))
        fail($sformatf("in_tready or out_valid is high %0d edges after rst_n rose, before the lanes leave reset", high_edges));
      if (in_tready === 1'b1) ready_risen = 1'b1;
      if (!ready_risen && high_edges == 12)
        fail("in_tready is still low 8 cycles after the release of reset");
    end

    // a word offered and not taken is held
    if (word_offered && (out_valid !== 1'b1 || out_data !== offered_word))
      fail($sformatf("out_valid or out_data changed while word %016h waited for out_ready", offered_word));

    // reset for the coming edge
    next_low = 1'b0;
    if (reset_pattern.size() > 0) begin
      next_low = !reset_pattern.pop_front();
    end else if (reset_request > 0) begin
      next_low = 1'b1;
      reset_request--;
    end

    // ingress
    if (edge_low && next_low) begin
      presenting = 1'b0;
    end else if (!presenting && reset_seen && beat_queue.size() > 0) begin
      presenting = !pacing.chance(gap_percent);
    end
    if (reset_on_ingress && presenting && in_tready === 1'b1 && !edge_low) begin
      next_low = 1'b1;
      reset_on_ingress = 1'b0;
    end
    in_tvalid = presenting;
    if (presenting) begin
      in_tdata = beat_queue[0].data;
      in_tkeep = beat_queue[0].keep;
      in_tuser = beat_queue[0].user;
      in_tlast = beat_queue[0].last;
    end else begin
      for (int chunk = 0; chunk < 8; chunk++) in_tdata[32*chunk+:32] = pacing.next();
      in_tkeep = pacing.next();
      in_tuser = 9'(pacing.next());
      in_tlast = pacing.next() % 2 == 1;
    end
    ingress_take = presenting && in_tready === 1'b1;
    if (ingress_take) begin
      kps_beat_t beat;
      beat = beat_queue.pop_front();
      presenting = 1'b0;
      if (next_low) beats_lost++;
      else accept_beat(beat);
    end

    // egress
    case (ready_policy)
      READY_ALWAYS: out_ready = 1'b1;
      READY_NEVER:  out_ready = 1'b0;
      READY_TOGGLE: out_ready = !out_ready;
      default:      out_ready = pacing.chance(ready_percent);
    endcase
    if (!reset_seen) out_ready = 1'b0;
    if (reset_on_egress && out_ready && out_valid === 1'b1 && !edge_low) begin
      next_low = 1'b1;
      reset_on_egress = 1'b0;
    end
    egress_take = out_ready && out_valid === 1'b1;
    if (egress_take) begin
      if (next_low) words_at_reset++;
      check_word(out_data);
    end
    word_offered = out_valid === 1'b1 && reset_seen && !egress_take && !next_low;
    offered_word = out_data;

    // A reset drops every record and word not yet out.
    rst_n = !next_low;
    if (next_low && !edge_low) begin
      resets++;
      model.reset();
      expected.delete();
    end

    // watchdog on progress
    if (ingress_take || egress_take || hold_watchdog) begin
      idle_cycles = 0;
    end else if (beat_queue.size() > 0 || expected.size() > 0) begin
      idle_cycles++;
      if (idle_cycles > STALL_LIMIT)
        fail($sformatf("no transfer for %0d cycles with %0d beats to send and %0d words expected",
                       STALL_LIMIT, beat_queue.size(), expected.size()));
    end
  end

  // block indices in use per lane
  // The count is open_pointer less return_pointer in the lane's ingest unit,
  // and it reads 16 while indices_full is asserted. The probes name RTL
  // hierarchy, so they are built only with KPS_BENCH_PROBES, which the
  // project's own bench defines. Builds of netlists and mutants leave them
  // out, and +test=indices then fails.
  localparam int INDEX_GOAL = 16;

  int index_peak[LANES];
  int index_full_cycles[LANES];

`ifdef KPS_BENCH_PROBES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_index_probe
    logic [4:0] in_use;

    assign in_use = dut.g_lane[lane].u_lane.u_ingest.open_pointer - dut.g_lane[lane].u_lane.u_ingest.return_pointer;

    always @(negedge clk) begin
      if (reset_seen && rst_n === 1'b1) begin
        if (int'(in_use) > index_peak[lane]) index_peak[lane] = int'(in_use);
        if (dut.g_lane[lane].u_lane.u_ingest.indices_full === 1'b1) index_full_cycles[lane]++;
      end
    end
  end
`endif

  // chunk select of each spine
  // chunk_select is a register worked out a cycle early, so the probe decodes
  // it again from read_select, sent and the entry masks while the head entry
  // is valid. STAGE_DEPTH is the specification's five staging entries.
  localparam int STAGE_DEPTH = 5;

  int chunk_checks[LANES] = '{default: 0};

`ifdef KPS_BENCH_PROBES
  function automatic logic [7:0] lowest_set_bit(logic [7:0] value);
    return value & (~value + 8'd1);
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_chunk_probe
    logic [STAGE_DEPTH-1:0]   read_select;
    logic [STAGE_DEPTH-1:0]   entry_valid;
    logic [7:0]               sent;
    logic [7:0]               mask[STAGE_DEPTH];
    logic [8*STAGE_DEPTH-1:0] chunk_select;
    logic [8*STAGE_DEPTH-1:0] decoded;

    assign read_select = dut.g_lane[lane].u_spine.read_select;
    assign entry_valid = dut.g_lane[lane].u_spine.entry_valid;
    assign sent = dut.g_lane[lane].u_spine.sent;
    assign chunk_select = dut.g_lane[lane].u_spine.chunk_select;

    for (genvar entry = 0; entry < STAGE_DEPTH; entry++) begin : g_entry
      assign mask[entry] = dut.g_lane[lane].u_spine.g_entry[entry].mask;
      assign decoded[8*entry +: 8] = read_select[entry] ? lowest_set_bit(mask[entry] & ~sent) : 8'd0;
    end

    initial begin
      if ($bits(dut.g_lane[lane].u_spine.chunk_select) != 8 * STAGE_DEPTH)
        fail($sformatf("bench: lane %0d has a %0d-bit chunk_select, the probe expects %0d",
                       lane, $bits(dut.g_lane[lane].u_spine.chunk_select), 8 * STAGE_DEPTH));
    end

    always @(negedge clk) begin
      if (reset_seen && rst_n === 1'b1 && (read_select & entry_valid) != '0) begin
        chunk_checks[lane]++;
        if (chunk_select !== decoded)
          fail($sformatf("lane %0d: chunk_select is %h, expected %h from read_select %b, sent %b",
                         lane, chunk_select, decoded, read_select, sent));
      end
    end
  end
`endif

  // lane port probes
  // The rate figures count the transfers that the spine sends to each lane,
  // so they too are built only with KPS_BENCH_PROBES. Without them the ports
  // read idle, and the runs that need them fail.
`ifdef KPS_BENCH_PROBES
  localparam bit PORT_PROBES = 1'b1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_port_probe
    assign lane_valid[lane] = dut.g_lane[lane].ing_valid;
    assign lane_close[lane] = dut.g_lane[lane].ing_close;
    assign lane_last[lane] = dut.g_lane[lane].ing_last;
    assign lane_bytes[lane] = dut.g_lane[lane].ing_bytes;
  end
`else
  localparam bit PORT_PROBES = 1'b0;

  assign lane_valid = '0;
  assign lane_close = '0;
  assign lane_last = '0;
  assign lane_bytes = '0;
`endif

  // write queue waits
  // Cycles in which the chunk at the head of a lane's ingest FIFO waits on a
  // full write queue, counted only for the report.
  int queue_waits[LANES] = '{default: 0};

`ifdef KPS_BENCH_PROBES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_queue_probe
    always @(posedge clk) begin
      if (!dut.g_lane[lane].u_lane.reset && !dut.g_lane[lane].u_lane.u_ingest.fifo_empty
          && !dut.g_lane[lane].u_lane.u_ingest.head.close && !dut.g_lane[lane].u_lane.u_ingest.chunk_drop
          && (dut.g_lane[lane].u_lane.u_ingest.block_open || !dut.g_lane[lane].u_lane.u_ingest.indices_full)
          && !dut.g_lane[lane].u_lane.u_ingest.queue_accept[dut.g_lane[lane].u_lane.u_ingest.bank])
        queue_waits[lane]++;
    end
  end
`endif

  // write queues held full
  // Cycles in which a write queue is full and the ring reads its bank, so
  // that its head can't retire, by lane, bank and head entry.
  int queue_held[LANES][8][4] = '{default: '{default: '{default: 0}}};

`ifdef KPS_BENCH_PROBES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_held_probe
    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      always @(posedge clk) begin
        if (!dut.g_lane[lane].u_lane.reset && &dut.g_lane[lane].u_lane.g_bank[bank].u_queue.valid
            && dut.g_lane[lane].u_lane.g_bank[bank].u_queue.bank_read)
          queue_held[lane][bank][dut.g_lane[lane].u_lane.g_bank[bank].u_queue.read_pointer]++;
      end
    end
  end
`endif

  // test helpers
  task automatic send();
    if (stream.pending() != 0) fail("bench: chunks left outside a beat");
    foreach (stream.beats[index]) beat_queue.push_back(stream.beats[index]);
    stream.beats.delete();
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Every beat sent and every word out, then a quiet spell in which any
  // extra word shows up as unexpected.
  task automatic drain();
    while (beat_queue.size() > 0 || presenting || expected.size() > 0) @(posedge clk);
    wait_cycles(64);
  endtask

  task automatic reset_now(int low_cycles);
    int count;
    count = resets;
    reset_request = low_cycles;
    while (resets == count) @(posedge clk);
  endtask

  function automatic key_t concat(key_t head, key_t tail);
    key_t key;
    key = head;
    foreach (tail[index]) key.push_back(tail[index]);
    return key;
  endfunction

  function automatic key_t cut(key_t key, int length);
    key_t result;
    for (int index = 0; index < length && index < key.size(); index++) result.push_back(key[index]);
    return result;
  endfunction

  function automatic key_t repeated(byte unsigned value, int length);
    key_t key;
    repeat (length) key.push_back(value);
    return key;
  endfunction

  // beats in the stream up to and including the one being built
  function automatic int beats_so_far();
    return stream.beats.size() + (stream.pending() > 0 ? 1 : 0);
  endfunction

  // A window runs from the edge that took the beat before its first beat,
  // so N beats on N edges in a row give exactly one beat per cycle.
  function automatic int window_cycles(int mark);
    return window_last[mark] - window_first[mark];
  endfunction

  function automatic real window_gbps(int mark);
    if (window_beats[mark] == 0) return 0.0;
    return real'(window_bytes[mark]) / (real'(window_cycles(mark)) * period_ns);
  endfunction

  // any keep pattern with the given byte count
  function automatic int scattered_keep(int count);
    int keep;
    do keep = stream.below(16); while ($countones(4'(keep)) != count);
    return keep;
  endfunction

  // Only the last chunk of a record can have fewer than four bytes, so only
  // its keep pattern is scattered.
  function automatic void add_scattered_record(key_t key);
    for (int offset = 0; offset < key.size(); offset += 4) begin
      key_t piece;
      piece = cut(key[offset:key.size()-1], 4);
      if (piece.size() < 4) stream.add_chunk(piece, offset == 0, scattered_keep(piece.size()));
      else stream.add_chunk(piece, offset == 0);
    end
  endfunction

  // sustained workload
  // The figure counts the key bytes that the lanes take at their ports
  // between the warm-up groups and the tail groups, so the stream still flows
  // when the window closes, and the window carries at least 1000 times what
  // the skid, the staging and the ingest FIFOs hold. A build without probes
  // counts the beats taken at in_tready over the same groups instead, and a
  // build with probes checks that count against the lanes'.
  // KPS_BENCH_FILL_WINDOW builds the earlier window, which ends at the last
  // beat taken and so counts the fill of those buffers as rate.
  localparam int SKID_DEPTH = 4;
  localparam int ING_DEPTH = 8;
  localparam int BUFFER_BYTES = 32 * SKID_DEPTH + LANES * (32 * STAGE_DEPTH + 4 * ING_DEPTH);
  localparam int WORKLOAD_GROUP_BYTES = 16 * RECORDS;

  task automatic test_workload();
    int     warm_groups;
    int     groups;
    int     tail_groups;
    int     warm_beats;
    int     measured_beats;
    int     warm_chunks;
    int     measured_chunks;
    key_t   firsts[4];
    key_t   seconds[3];
    longint figure_bytes;
    int     figure_cycles;
    real    ingress_gbps;
    real    lane_gbps;
    real    gbps;

`ifdef KPS_BENCH_FILL_WINDOW
    warm_groups = 1;
    groups = 39;
    tail_groups = 0;
`else
    warm_groups = 4;
    groups = (1000 * BUFFER_BYTES + WORKLOAD_GROUP_BYTES - 1) / WORKLOAD_GROUP_BYTES;
    tail_groups = 2;
`endif
    if ($value$plusargs("groups=%d", groups)) groups -= warm_groups + tail_groups;
    foreach (firsts[index]) firsts[index] = stream.random_key(4);
    foreach (seconds[index]) seconds[index] = stream.random_key(4);

    warm_chunks = 0;
    measured_chunks = 0;
    for (int record = 0; record < (warm_groups + groups + tail_groups) * RECORDS; record++) begin
      key_t key;
      key = concat(concat(firsts[stream.below(4)], seconds[stream.below(3)]), stream.random_key(8));
      stream.add_record(key);
      if (record < warm_groups * RECORDS) warm_chunks += (key.size() + 3) / 4;
      else if (record < (warm_groups + groups) * RECORDS) measured_chunks += (key.size() + 3) / 4;
      if (record == warm_groups * RECORDS - 1) warm_beats = beats_so_far();
      if (record == (warm_groups + groups) * RECORDS - 1) measured_beats = beats_so_far();
    end
    stream.end_run();
    stream.mark_from(warm_beats, 1);
    stream.mark_from(measured_beats, 0);
    port_open_chunks = warm_chunks;
    port_close_chunks = warm_chunks + measured_chunks;
    send();
    drain();

    ingress_gbps = window_gbps(1);
    $display("workload: %0d groups of 16-byte keys after %0d warm-up groups and before %0d more",
             groups, warm_groups, tail_groups);
    $display("workload: ingress took %0d key bytes in %0d cycles, %.3f GB/s",
             window_bytes[1], window_cycles(1), ingress_gbps);
    figure_bytes = window_bytes[1];
    figure_cycles = window_cycles(1);
    gbps = ingress_gbps;

`ifndef KPS_BENCH_FILL_WINDOW
    if (PORT_PROBES) begin
      if (port_open_cycle < 0 || port_close_cycle <= port_open_cycle) begin
        fail($sformatf("workload: the lanes took %0d chunks, the window needs %0d", port_chunks, port_close_chunks));
        return;
      end
      figure_bytes = port_close_bytes - port_open_bytes;
      figure_cycles = port_close_cycle - port_open_cycle;
      lane_gbps = real'(figure_bytes) / (real'(figure_cycles) * period_ns);
      $display("workload: lanes took %0d key bytes in %0d cycles, %.3f GB/s, %.3f GB/s per lane",
               figure_bytes, figure_cycles, lane_gbps, lane_gbps / LANES);
      if (ingress_gbps > 1.001 * lane_gbps || ingress_gbps < 0.999 * lane_gbps) begin
        fail($sformatf("workload: the ingress figure %.3f GB/s and the lanes' %.3f GB/s differ by more than 0.1%%",
                       ingress_gbps, lane_gbps));
        return;
      end
      gbps = lane_gbps;
    end
`endif

    // No lane takes more than one chunk per cycle.
    if (figure_bytes > 64'(4 * LANES) * 64'(figure_cycles)) begin
      fail($sformatf("workload: %.3f GB/s (%0d bytes in %0d cycles) is above the %.3f GB/s that %0d lanes take at one chunk per cycle",
                     gbps, figure_bytes, figure_cycles, 4.0 * LANES / period_ns, LANES));
      return;
    end
`ifndef KPS_BENCH_FILL_WINDOW
    if (figure_bytes < 1000 * longint'(BUFFER_BYTES)) begin
      fail($sformatf("workload: a window of %0d bytes is under 1000 times the %0d bytes that the buffers hold",
                     figure_bytes, BUFFER_BYTES));
      return;
    end
`endif
    $display("FIGURE ingress_gbps %.3f", gbps);
    $display("FIGURE lanes %0d", LANES);
  endtask

  // ingress rate at equal key lengths
  task automatic test_rate();
    int   lengths[7] = '{4, 8, 12, 16, 36, 64, 64};
    int   beats_per_case;
    int   long_beats;
    key_t shared;
    key_t tails[3];
    bit   below_goal;

    beats_per_case = 1000;
    long_beats = 10000;
    void'($value$plusargs("rate_beats=%d", beats_per_case));
    void'($value$plusargs("long_beats=%d", long_beats));
    shared = stream.random_key(60);
    tails[0] = repeated(8'h00, 4);
    tails[1] = concat(repeated(8'h00, 3), repeated(8'h01, 1));
    tails[2] = repeated(8'hFF, 4);

    foreach (lengths[index]) begin
      int   length;
      int   beats;
      int   records;
      int   warm_beats;
      key_t firsts[4];

      length = lengths[index];
      beats = index == 5 ? long_beats : beats_per_case;
      records = (beats * 8 / (length / 4) + RECORDS - 1) / RECORDS * RECORDS + RECORDS;
      foreach (firsts[choice]) firsts[choice] = stream.random_key(4);
      for (int record = 0; record < records; record++) begin
        if (index == 6) stream.add_record(concat(shared, tails[stream.below(3)]));
        else stream.add_record(stream.prefixed_key(firsts[stream.below(4)], length));
        if (record == RECORDS - 1) warm_beats = beats_so_far();
      end
      stream.end_run();
      stream.mark_from(warm_beats, 4'(index + 1));
      send();
    end
    drain();

    below_goal = 1'b0;
    foreach (lengths[index]) begin
      real gbps;
      int  cycles;
      gbps = window_gbps(index + 1);
      cycles = window_cycles(index + 1);
      if (index == 6) $write("rate: 64-byte keys sharing 60 bytes: ");
      else $write("rate: %0d-byte keys: ", lengths[index]);
      $display("%0d beats in %0d cycles, %.3f GB/s, %.3f GB/s per lane", window_beats[index+1], cycles, gbps, gbps / LANES);
      if (gbps / LANES < GOAL_GBPS_PER_LANE) below_goal = 1'b1;
    end
    if (below_goal) fail($sformatf("ingress rate below %.2f GB/s per lane", GOAL_GBPS_PER_LANE));
  endtask

  // steady-state rates at the lane ports
  localparam real RATE_SHARE = 0.985;

  // next chunk position in the stream, counted over all beats
  function automatic int chunk_position();
    return 8 * stream.beats.size() + stream.pending();
  endfunction

  // A lane's transfer u * per_unit opens its unit u, and the transfer before
  // it must be of kind end_kind. The bound is the lane's or the ingress's
  // cycles per unit, whichever is higher.
  task automatic judge_rate(string label, string unit, int per_unit, byte end_kind,
                            int first_unit, int units, real lane_bound, real ingress_bound);
    real bound;
    real worst;
    real gbps;
    int  worst_lane;
    int  first;
    int  last;

    if (!PORT_PROBES) begin
      fail($sformatf("%s: the bench was built without KPS_BENCH_PROBES, so the lane ports can't be read", label));
      return;
    end
    bound = lane_bound > ingress_bound ? lane_bound : ingress_bound;
    first = first_unit * per_unit;
    last = (first_unit + units) * per_unit;
    worst = 0.0;
    worst_lane = 0;
    gbps = 0.0;
    $write("%s: cycles a %s per lane", label, unit);
    for (int lane = 0; lane < LANES; lane++) begin
      port_transfer_t transfers[$];
      real            cycles;
      real            bytes;

      transfers = port_log.find(transfer) with (transfer.lane == lane);
      if (transfers.size() <= last) begin
        $display("");
        fail($sformatf("%s: lane %0d took %0d transfers, the window needs %0d", label, lane, transfers.size(), last + 1));
        return;
      end
      for (int boundary = first; boundary <= last; boundary += per_unit) begin
        if (boundary > 0 && transfers[boundary-1].kind != end_kind) begin
          $display("");
          fail($sformatf("%s: lane %0d transfer %0d is of kind %0d, the stream puts the end of a %s there",
                         label, lane, boundary - 1, transfers[boundary-1].kind, unit));
          return;
        end
      end
      bytes = 0.0;
      for (int index = first; index < last; index++) bytes += transfers[index].size;
      cycles = real'(transfers[last].cycle - transfers[first].cycle) / units;
      gbps += bytes / (cycles * units * period_ns) / LANES;
      $write(" %.3f", cycles);
      if (cycles > worst) begin
        worst = cycles;
        worst_lane = lane;
      end
    end
    $display("");
    $display("%s: bound %.3f cycles a %s per lane (lanes %.3f, ingress %.3f), slowest lane %0d at %.3f, %.3f GB/s per lane on average",
             label, bound, unit, lane_bound, ingress_bound, worst_lane, worst, gbps);
    $display("RATE lanes=%0d bound=%.3f lane_bound=%.3f ingress_bound=%.3f measured=%.3f share=%.4f %s",
             LANES, bound, lane_bound, ingress_bound, worst, bound / worst, bound / worst >= RATE_SHARE ? "PASS" : "FAIL");
    if (bound / worst < RATE_SHARE)
      fail($sformatf("%s: lane %0d takes %.3f cycles a %s, %.3f of the rate of its bound of %.3f, at most %.3f allowed",
                     label, worst_lane, worst, unit, bound / worst, bound, bound / RATE_SHARE));
  endtask

  // staging at the lane rate
  // All keys take the same chunks, so that every lane takes the same chunks
  // a record. One group after the measured ones keeps the stream going.
  task automatic test_staging_rate();
    int  key_bytes;
    int  key_spread;
    int  nulls;
    int  skip_groups;
    int  groups;
    int  stream_chunks;
    int  lane_chunks;
    int  three_beats;
    int  records;
    string label;

    key_bytes = 64;
    key_spread = 1;
    nulls = 5;
    skip_groups = 2;
    groups = 6;
    void'($value$plusargs("key_bytes=%d", key_bytes));
    void'($value$plusargs("key_spread=%d", key_spread));
    void'($value$plusargs("nulls=%d", nulls));
    void'($value$plusargs("skip_groups=%d", skip_groups));
    void'($value$plusargs("groups=%d", groups));
    if (key_bytes < 1 || key_spread < 1 || nulls < 0 || skip_groups < 1 || groups < 1) begin
      fail("bench: staging_rate needs key_bytes, key_spread, skip_groups and groups of 1 or more");
      return;
    end

    port_logging = 1'b1;
    stream_chunks = -1;
    lane_chunks = -1;
    three_beats = 0;
    records = (skip_groups + groups + 1) * RECORDS;
    for (int record = 0; record < records; record++) begin
      key_t key;
      int   first;
      int   kept;

      key = stream.random_key(key_bytes + stream.below(key_spread));
      kept = key.size() < 64 ? key.size() : 64;
      if (stream_chunks < 0) begin
        stream_chunks = (key.size() + 3) / 4 + nulls;
        lane_chunks = (kept + 3) / 4;
      end else if (stream_chunks != (key.size() + 3) / 4 + nulls || lane_chunks != (kept + 3) / 4) begin
        fail($sformatf("bench: keys of %0d to %0d bytes differ in their chunks", key_bytes, key_bytes + key_spread - 1));
        return;
      end
      first = chunk_position();
      stream.add_record(key);
      if (record >= skip_groups * RECORDS && record < (skip_groups + groups) * RECORDS
          && (first + lane_chunks - 1) / 8 - first / 8 == 2)
        three_beats++;
      repeat (nulls) stream.add_null();
    end
    stream.end_run();
    send();
    drain();

    label = $sformatf("staging_rate, %0d-byte keys", key_bytes);
    if (key_spread > 1) label = $sformatf("staging_rate, %0d to %0d-byte keys", key_bytes, key_bytes + key_spread - 1);
    label = $sformatf("%s and %0d null chunk%s", label, nulls, nulls == 1 ? "" : "s");
    $display("%s: %0d chunks a record in the stream, %0d at each lane, %0d of %0d measured records span three beats",
             label, stream_chunks, lane_chunks, three_beats, groups * RECORDS);
    judge_rate(label, "record", lane_chunks, PORT_LAST, skip_groups * 8, groups * 8,
               real'(lane_chunks), real'(LANES * stream_chunks) / 8.0);
  endtask

  // write queues at the lane rate
  // The keys of a run share their first ties chunks and differ after them,
  // so 64-byte keys tied through 16 chunks are equal. With short_records, the
  // first slots of each lane's block take 4-byte keys instead, and the tied
  // keys sit in the same slots block after block.
  task automatic test_queue_rate();
    int  run_records;
    int  short_records;
    int  ties;
    int  key_bytes;
    int  nulls;
    int  skip_runs;
    int  runs;
    int  run_beats;
    int  lane_chunks;
    int  per_run;
    string label;

    run_records = 2;
    short_records = 0;
    ties = 16;
    key_bytes = 64;
    nulls = 0;
    skip_runs = 16;
    runs = 32;
    void'($value$plusargs("run_records=%d", run_records));
    void'($value$plusargs("short_records=%d", short_records));
    void'($value$plusargs("ties=%d", ties));
    void'($value$plusargs("key_bytes=%d", key_bytes));
    void'($value$plusargs("nulls=%d", nulls));
    void'($value$plusargs("skip_runs=%d", skip_runs));
    void'($value$plusargs("runs=%d", runs));
    if (run_records < 1 || run_records > 8 || short_records < 0 || short_records >= run_records || ties < 0
        || key_bytes < 1 || nulls < 0 || skip_runs < 1 || runs < 1) begin
      fail("bench: queue_rate needs run_records of 1 to 8, fewer short_records, key_bytes, skip_runs and runs of 1 or more");
      return;
    end

    port_logging = 1'b1;
    run_beats = -1;
    for (int run = 0; run < skip_runs + runs + 2; run++) begin
      key_t prefix;
      int   run_first;

      prefix = stream.random_key(4 * ties);
      run_first = stream.beats.size();
      for (int record = 0; record < run_records * LANES; record++) begin
        if (record < short_records * LANES) stream.add_record(stream.random_key(4));
        else stream.add_record(stream.prefixed_key(prefix, key_bytes));
        repeat (nulls) stream.add_null();
      end
      stream.end_run();
      if (run_beats < 0) run_beats = stream.beats.size() - run_first;
      else if (run_beats != stream.beats.size() - run_first) fail("bench: runs of different beat counts");
    end
    send();
    drain();

    lane_chunks = ((key_bytes < 64 ? key_bytes : 64) + 3) / 4;
    per_run = short_records + (run_records - short_records) * lane_chunks + (run_records < 8 ? 1 : 0);
    label = $sformatf("queue_rate, %0d record%s per lane a run, %0d of 4 bytes, %0d-byte keys tied through %0d chunk%s, %0d null chunk%s",
                      run_records, run_records == 1 ? "" : "s", short_records, key_bytes, ties, ties == 1 ? "" : "s",
                      nulls, nulls == 1 ? "" : "s");
    $display("%s: %0d beats a run, %0d transfers a run at each lane", label, run_beats, per_run);
    judge_rate(label, "run", per_run, run_records < 8 ? PORT_CLOSE : PORT_LAST, skip_runs, runs,
               real'(per_run), real'(run_beats));
  endtask

  // key lengths and byte order
  task automatic test_lengths();
    key_t key_a;
    key_t key_b;

    ready_policy = READY_RANDOM;
    ready_percent = 70;
    gap_percent = 10;

    repeat (6 * RECORDS) stream.add_record(stream.random_key(1 + stream.below(100)));
    stream.end_run();

    for (int group = 0; group < 4; group++) begin
      key_t bases[8];
      foreach (bases[lane]) bases[lane] = stream.random_key(100);
      for (int record = 0; record < RECORDS; record++)
        stream.add_record(cut(bases[record % LANES], 1 + stream.below(70)));
      stream.end_run();
    end

    key_a = concat(repeated(8'h00, 3), repeated(8'h01, 1));
    key_b = concat(repeated(8'h01, 1), repeated(8'h00, 3));
    for (int record = 0; record < 2 * RECORDS; record++) begin
      key_t prefix;
      prefix = repeated(8'h00, 4 * stream.below(4));
      stream.add_record(concat(prefix, stream.below(2) == 1 ? key_a : key_b));
    end
    stream.end_run();

    for (int length = 1; length <= 64; length++) stream.add_record(stream.random_key(length));
    repeat (LANES + 3) stream.add_record(stream.random_key(65 + stream.below(60)));
    stream.end_run();
    send();
    drain();
  endtask

  // ties and refinement
  task automatic test_ties();
    int empty_counts[] = '{1, LANES, 3 * LANES, 7 * LANES, 3 * LANES - 1, 7 * LANES + 2, 2};

    ready_policy = READY_RANDOM;
    ready_percent = 80;
    gap_percent = 5;

    for (int group = 0; group < 10; group++) begin
      int   kinds[8];
      key_t bases[8];
      int   count;

      foreach (kinds[lane]) begin
        kinds[lane] = stream.below(5);
        bases[lane] = stream.random_key(64);
      end
      count = group == 9 ? RECORDS - 1 - stream.below(LANES) : RECORDS;
      for (int record = 0; record < count; record++) begin
        int   lane;
        key_t key;
        lane = record % LANES;
        case (kinds[lane])
          0: key = cut(bases[lane], 1 + int'(bases[lane][0]) % 64);
          1: key = concat(cut(bases[lane], 60), stream.below(2) == 1 ? repeated(8'h00, 4) : repeated(8'hFF, 4));
          2: begin
            int shared;
            shared = 4 * (1 + stream.below(15));
            key = concat(cut(bases[lane], shared), repeated(8'(stream.below(2)), 64 - shared));
          end
          3: key = cut(bases[lane], 4 * (1 + stream.below(4)));
          default: key = cut(bases[lane], 1 + stream.below(3));
        endcase
        stream.add_record(key);
      end
      stream.end_run();
    end

    // empty slots behind keys 00, 00 00 and FF
    foreach (empty_counts[index]) begin
      repeat (empty_counts[index]) begin
        case (stream.below(3))
          0: stream.add_record(repeated(8'h00, 1));
          1: stream.add_record(repeated(8'h00, 2));
          default: stream.add_record(repeated(8'hFF, 1));
        endcase
      end
      stream.end_run();
    end

    // Zero keys of 1 to 12 bytes differ only in length, so a short last
    // chunk must order before a full chunk of zeros.
    repeat (4) begin
      repeat (RECORDS) stream.add_record(repeated(8'h00, 1 + stream.below(12)));
      stream.end_run();
    end
    send();
    drain();
  endtask

  // group closing, dropped groups and tags
  task automatic test_groups();
    int counts[] = '{0, 1, 7, 8, 63, RECORDS, RECORDS - 1, RECORDS + 1, 2 * RECORDS, LANES - 1, LANES, LANES + 1, 3};

    ready_policy = READY_RANDOM;
    ready_percent = 60;
    gap_percent = 20;

    foreach (counts[index]) begin
      repeat (counts[index]) stream.add_record(stream.random_key(1 + stream.below(16)));
      case (index % 3)
        0: stream.end_run();
        1: stream.add_config(64, stream.next());
        default: stream.add_config(64, 32'hFFFF_FFF0 + stream.below(16));
      endcase
    end

    // back-to-back configuration beats, and in_tlast after a full group
    stream.add_config(64, 32'h100);
    stream.add_config(64, 32'h200);
    repeat (RECORDS) stream.add_record(stream.random_key(4));
    stream.add_config(64, 32'h300);
    stream.add_config(64, 32'h400);
    stream.add_config(64, 32'h500);
    repeat (RECORDS) stream.add_record(stream.random_key(8));
    stream.end_run();
    stream.end_run();
    send();
    drain();

    // A record whose last chunk ends a beat is held over a long gap in valid,
    // then continued by a chunk without a start mark.
    gap_percent = 0;
    while (stream.pending() != 7) stream.add_record(stream.random_key(3));
    stream.add_chunk(stream.random_key(4), 1'b1);
    stream.end_beat(1'b0);
    send();
    while (beat_queue.size() > 0) @(posedge clk);
    wait_cycles(200);
    if (expected.size() != 0) fail("bench: words expected before the group closed");
    stream.add_chunk(stream.random_key(2), 1'b0);
    stream.end_run();

    // records across group ends
    repeat (RECORDS - 1) stream.add_record(stream.random_key(12));
    stream.add_record(stream.random_key(40));
    repeat (3 * RECORDS) stream.add_record(stream.random_key(1 + stream.below(12)));
    stream.end_run();
    send();
    drain();

    // two groups closed by one beat, out_ready low
    // Each run begins with an 8-byte key, so the group's last record and one
    // to seven more share the beat that carries in_tlast, and the collector's
    // descriptor queue takes two entries at once. A round queues fifteen
    // groups, one short of its sixteen entries, so the pairs of the sixteen
    // rounds land on every entry while the queue is well filled.
    gap_percent = 0;
    for (int round = 0; round < 16; round++) begin
      ready_policy = READY_NEVER;
      hold_watchdog = 1'b1;
      stream.add_record(stream.random_key(4));
      stream.end_run();
      repeat (7) begin
        stream.add_record(stream.random_key(8));
        repeat (RECORDS + stream.below(7)) stream.add_record(stream.random_key(4));
        stream.end_run();
      end
      send();
      while (beat_queue.size() > 0 || presenting) @(posedge clk);
      wait_cycles(40);
      ready_policy = READY_ALWAYS;
      hold_watchdog = 1'b0;
      drain();
    end
  endtask

  // egress back-pressure
  task automatic test_backpressure();
    int groups;
    int group_beats;
    int stalled;
    int waited;
    int held_blocks;
    int offset;
    int held[4];

    groups = 32;
    group_beats = RECORDS / 4;
    ready_policy = READY_NEVER;
    hold_watchdog = 1'b1;
    gap_percent = 20;
    repeat (groups * RECORDS) stream.add_record(stream.random_key(8));
    stream.end_run();
    send();
    wait_cycles(3000);

    $display("backpressure: %0d of %0d beats taken with out_ready low", beats_accepted, groups * group_beats + 1);
    if (beats_accepted < 16 * group_beats) fail("ingress stalled before every lane holds 16 blocks");
    if (in_tready !== 1'b0) fail("ingress still ready after 3000 cycles with out_ready low");
    if (out_valid !== 1'b1) fail("no word offered after 3000 cycles with out_ready low");

    ready_policy = READY_TOGGLE;
    hold_watchdog = 1'b0;
    drain();

    ready_policy = READY_RANDOM;
    ready_percent = 30;
    gap_percent = 30;
    repeat (6 * RECORDS) stream.add_record(stream.random_key(1 + stream.below(64)));
    stream.end_run();
    send();
    drain();

    // write queues full
    // Slots 6 and 7 of every block hold 64-byte keys that tie for 60 bytes,
    // behind six short keys. Several such blocks circle the ring at once and
    // keep reading banks 6 and 7 while the next pair arrives, so those write
    // queues fill and the lane holds chunks back in its ingest FIFO.
    ready_policy = READY_ALWAYS;
    gap_percent = 0;
    repeat (24) begin
      key_t shared[8];
      foreach (shared[lane]) shared[lane] = stream.random_key(60);
      for (int record = 0; record < RECORDS; record++) begin
        if (record < 6 * LANES) stream.add_record(stream.random_key(4));
        else stream.add_record(concat(shared[record % LANES], stream.random_key(4)));
      end
    end
    stream.end_run();

    // A group of LANES + 1 records gives lane 0 two records and every other
    // lane one. Lane 0 alone ingests the tied 64-byte pairs and sets the pace
    // of the ingress, so its ingest FIFO runs close to full.
    repeat (48) begin
      key_t shared;
      shared = stream.random_key(60);
      stream.add_record(concat(shared, stream.random_key(4)));
      repeat (LANES - 1) stream.add_record(stream.random_key(4));
      stream.add_record(concat(shared, stream.random_key(4)));
      stream.end_run();
    end
    send();
    drain();

    // a write queue held full
    // Lane 0 takes full blocks with an equal pair of 64-byte keys in banks 6
    // and 7 and 4-byte keys in its other slots. Each block reads both banks on
    // all 16 passes, and several blocks are in the ring while the next record
    // of bank 7 arrives, so that bank's queue fills and is read while full.
    // Chunk c of block n begins with byte n. A chunk lost from the queue leaves
    // the one of block n - 16 at its address, which is lower and moves the
    // record of bank 7 ahead of its partner.
    held_blocks = 48;
    held = queue_held[0][7];
    offset = model.bank_offsets[0];
    for (int block = 0; block < held_blocks; block++) begin
      key_t pair;
      int   bank7_slot;
      int   bank6_slot;

      pair = stream.random_key(64);
      for (int chunk = 0; chunk < 16; chunk++) pair[4*chunk] = 8'(block);
      bank7_slot = (15 - offset) % 8;
      bank6_slot = (14 - offset) % 8;
      for (int record = 0; record < RECORDS; record++) begin
        int slot;
        slot = record / LANES;
        if (record % LANES == 0 && (slot == bank7_slot || slot == bank6_slot)) stream.add_record(pair);
        else stream.add_record(stream.random_key(4));
      end
      offset = (offset + 3) % 8;
    end
    stream.end_run();
    send();
    drain();
`ifdef KPS_BENCH_PROBES
    foreach (held[entry]) held[entry] = queue_held[0][7][entry] - held[entry];
    $display("backpressure: bank 7 of lane 0 full under a read for %0d cycles, with its head at entries 0 to 3 for %0d %0d %0d %0d",
             held.sum(), held[0], held[1], held[2], held[3]);
`endif

    // ingest FIFOs full
    // The runs of test_indices, with out_ready low, leave every lane waiting
    // on its block indices while its serializer still holds chunks. Each lane
    // then takes transfers until its ING_DEPTH credits are spent, so its ingest
    // FIFO fills, and a lane that takes one transfer more than it has entries
    // loses it.
    ready_policy = READY_NEVER;
    hold_watchdog = 1'b1;
    stream.add_config(64, stream.next());
    repeat (24) begin
      stream.add_record(stream.random_key(5 + stream.below(4)));
      repeat (RECORDS + 6) stream.add_record(stream.random_key(1 + stream.below(4)));
      stream.end_run();
    end
    send();
    stalled = 0;
    waited = 0;
    while (stalled < 300 && waited < STALL_LIMIT) begin
      @(posedge clk);
      waited++;
      stalled = in_tready === 1'b0 ? stalled + 1 : 0;
    end
    if (stalled < 300) fail("backpressure: the ingress kept taking beats with out_ready low and the lanes' indices in use");
    if (beat_queue.size() == 0) fail("backpressure: every beat was taken before the lanes ran out of indices");

    ready_policy = READY_ALWAYS;
    hold_watchdog = 1'b0;
    drain();
  endtask

  // every block index of a lane in use
  // Each run begins with a two-chunk key and then has 4-byte or shorter keys,
  // so its in_tlast beat carries the last record of a full group and seven
  // records of the next, and pushes one double descriptor. With out_ready low
  // the lanes then close two blocks per descriptor entry and run out of block
  // indices while the descriptor FIFO still has room.
  task automatic test_indices();
    int runs;
    int after;

    runs = 24;
    after = 7;
    for (int round = 0; round < 2; round++) begin
      int first_word;
      int first_beat;
      int beats;
      int words;
      int waited;
      bit reached;

`ifndef KPS_BENCH_PROBES
      fail("indices: the bench was built without KPS_BENCH_PROBES, so the block indices can't be read");
      return;
`endif
      ready_policy = READY_NEVER;
      hold_watchdog = 1'b1;
      gap_percent = round == 0 ? 0 : 25;
      foreach (index_peak[lane]) begin
        index_peak[lane] = 0;
        index_full_cycles[lane] = 0;
      end
      first_word = words_checked;
      first_beat = beats_accepted;

      stream.add_config(64, stream.next());
      repeat (runs) begin
        stream.add_record(stream.random_key(5 + stream.below(4)));
        repeat (RECORDS - 1 + after) stream.add_record(stream.random_key(1 + stream.below(4)));
        stream.end_run();
      end
      beats = stream.beats.size();
      words = runs * (LANES + (after < LANES ? after : LANES));
      send();

      // hold the egress until a lane has every index in use, then a while longer
      reached = 1'b0;
      waited = 0;
      while (!reached && waited < STALL_LIMIT) begin
        @(posedge clk);
        waited++;
        foreach (index_peak[lane]) reached |= index_peak[lane] >= INDEX_GOAL;
      end
      wait_cycles(500);

      $write("indices: round %0d, peak indices in use per lane", round);
      foreach (index_peak[lane]) $write(" %0d", index_peak[lane]);
      $write(", cycles with indices_full");
      foreach (index_full_cycles[lane]) $write(" %0d", index_full_cycles[lane]);
      $display("");
`ifdef KPS_BENCH_PROBES
      $display("indices: round %0d, %0d of %0d beats taken, %0d descriptor entries queued and %0d in the collector",
               round, beats_accepted - first_beat, beats, dut.u_collector.descriptor_count, dut.u_collector.group_valid);
`endif
      if (!reached) begin
        fail($sformatf("no lane reached %0d block indices in use with out_ready low", INDEX_GOAL));
        return;
      end
      if (in_tready !== 1'b0) fail("ingress still ready with a lane at 16 block indices and out_ready low");
      if (beat_queue.size() == 0) fail("bench: every beat was taken before the lanes ran out of indices");

      ready_policy = round == 0 ? READY_ALWAYS : READY_RANDOM;
      ready_percent = 40;
      hold_watchdog = 1'b0;
      drain();

      if (beats_accepted - first_beat != beats)
        fail($sformatf("%0d of %0d beats taken", beats_accepted - first_beat, beats));
      if (words_checked - first_word != words)
        fail($sformatf("%0d words checked, %0d expected from %0d runs", words_checked - first_word, words, runs));
    end
  endtask

  // egress drain of a backlog
  // Each group is one run, so it takes one beat and one descriptor entry.
  // With out_ready low the design fills until the ingress stops, and the words
  // of the beats taken by then are the backlog. Some of those beats are still
  // in the skid and are sorted during the drain, so the keys are one chunk
  // long, which keeps the sort time out of the figure. The window opens on the
  // last edge with out_ready low, so N words on N edges in a row give one word
  // per cycle, and closes with the backlog's last word.
  localparam int  RES_DEPTH = 4;
  localparam int  DRAIN_WORDS = 64;
  localparam int  DRAIN_QUIET = 200;

  // bands
  // Groups of one record take every word from lane 0. After the egress
  // register, its spare and the result FIFO have emptied, the lane sends
  // RES_DEPTH words per credit loop of seven edges, about 0.57 word per cycle,
  // and the groups left in the skid reach it at one block per two ingest
  // transfers. Both keep the figure under 0.75, and the floor allows one edge
  // more in the loop. Groups of two records alternate lanes 0 and 1, so each
  // lane sends one word per two cycles, under its credit limit, and the
  // egress should take nearly one word per cycle and never more.
  localparam real DRAIN_ONE_FLOOR = 0.5;
  localparam real DRAIN_ONE_CEILING = 0.75;
  localparam real DRAIN_TWO_FLOOR = 0.9;
  localparam real DRAIN_TWO_CEILING = 1.0;

  // credit stretch
  // The words that lane 0 had already sorted when out_ready rose, after the
  // 2 + RES_DEPTH held in the egress register, its spare and the result FIFO,
  // leave its result table at the pace of the credits alone. The whole figure
  // can't single that pace out, because the groups from the skid keep it under
  // 0.75 even with eight credits (make bench-drain-credits-fails). Four
  // credits over a loop no shorter than the ingest loop's six edges give at
  // most 0.67 word per cycle, and a table without the limit would empty at one
  // word per cycle.
  localparam int  DRAIN_BUFFERED = 2 + RES_DEPTH;
  localparam real DRAIN_STRETCH_CEILING = RES_DEPTH / 6.0;

  bit drain_toggle = 1'b0;
  int drain_key_bytes = 4;
  int drain_stamps[$];
  int drain_lane_records = 0;

  function automatic string groups_of(int records);
    if (records == 1) return "groups of 1 record";
    return $sformatf("groups of %0d records", records);
  endfunction

  task automatic drain_backlog(int group_records, output int words, output int cycles);
    int first_beat;
    int first_word;
    int first_transfer;
    int taken;
    int quiet;
    int opened;

    port_logging = 1'b1;
    first_transfer = port_log.size();
    ready_policy = READY_NEVER;
    hold_watchdog = 1'b1;
    gap_percent = 0;
    repeat (DRAIN_WORDS / group_records) begin
      repeat (group_records) stream.add_record(stream.random_key(drain_key_bytes));
      stream.end_run();
    end
    first_beat = beats_accepted;
    send();

    // fill until the ingress stops
    quiet = 0;
    while (quiet < DRAIN_QUIET && (beat_queue.size() > 0 || presenting)) begin
      taken = beats_accepted;
      @(posedge clk);
      quiet = beats_accepted == taken ? quiet + 1 : 0;
    end
    words = expected.size();
    drain_lane_records = 0;
    for (int index = first_transfer; index < port_log.size(); index++)
      if (port_log[index].lane == 0 && port_log[index].kind == PORT_LAST) drain_lane_records++;
    $display("drain: %s: %0d of %0d beats taken with out_ready low, a backlog of %0d words",
             groups_of(group_records), beats_accepted - first_beat, DRAIN_WORDS / group_records, words);
    if (words <= 2 + RES_DEPTH * group_records) begin
      fail($sformatf("drain: %s: a backlog of %0d words fits in the egress and the result FIFOs",
                     groups_of(group_records), words));
      return;
    end

    // drain the backlog
    first_word = words_checked;
    opened = cycle;
    ready_policy = drain_toggle ? READY_TOGGLE : READY_ALWAYS;
    hold_watchdog = 1'b0;
    drain_stamps.delete();
    while (drain_stamps.size() < words) begin
      @(posedge clk);
      if (words_checked - first_word > drain_stamps.size()) drain_stamps.push_back(cycle);
    end
    cycles = drain_stamps[words-1] - opened;
    drain();
  endtask

  task automatic judge_drain(int group_records, int words, int cycles, real floor, real ceiling);
    real rate;

    rate = real'(words) / real'(cycles);
    $display("drain: %s: %0d words in %0d cycles, %.3f word per cycle", groups_of(group_records), words, cycles, rate);
    if (rate < floor || rate > ceiling)
      fail($sformatf("drain: %s: %.3f word per cycle is outside %.2f to %.2f",
                     groups_of(group_records), rate, floor, ceiling));
  endtask

  task automatic judge_stretch();
    int  words;
    int  cycles;
    real rate;

    if (drain_lane_records < DRAIN_BUFFERED + RES_DEPTH || drain_lane_records > drain_stamps.size()) begin
      fail($sformatf("drain: lane 0 took %0d records before out_ready rose, the stretch needs %0d to %0d",
                     drain_lane_records, DRAIN_BUFFERED + RES_DEPTH, drain_stamps.size()));
      return;
    end
    words = drain_lane_records - DRAIN_BUFFERED;
    cycles = drain_stamps[drain_lane_records-1] - drain_stamps[DRAIN_BUFFERED-1];
    rate = real'(words) / real'(cycles);
    $display("drain: groups of 1 record: %0d words from lane 0's result table in %0d cycles, %.3f word per cycle",
             words, cycles, rate);
    if (rate > DRAIN_STRETCH_CEILING)
      fail($sformatf("drain: lane 0's result table empties at %.3f word per cycle, above the %.2f that %0d credits allow",
                     rate, DRAIN_STRETCH_CEILING, RES_DEPTH));
  endtask

  task automatic test_drain();
    int one_words;
    int one_cycles;
    int two_words;
    int two_cycles;

    drain_toggle = $test$plusargs("drain_toggle");
    void'($value$plusargs("key_bytes=%d", drain_key_bytes));
    if (drain_toggle) $display("drain: out_ready toggles during the drains on purpose");
    $display("drain: %0d-byte keys", drain_key_bytes);

    if (!PORT_PROBES) begin
      fail("drain: the bench was built without KPS_BENCH_PROBES, so the lane ports can't be read");
      return;
    end

    drain_backlog(1, one_words, one_cycles);
    judge_drain(1, one_words, one_cycles, DRAIN_ONE_FLOOR, DRAIN_ONE_CEILING);
    if (failed) return;
    judge_stretch();
    if (failed) return;
    drain_backlog(2, two_words, two_cycles);
    judge_drain(2, two_words, two_cycles, DRAIN_TWO_FLOOR, DRAIN_TWO_CEILING);
    if (failed) return;
    $display("FIGURE drain_one_record %.3f", real'(one_words) / real'(one_cycles));
    $display("FIGURE drain_two_records %.3f", real'(two_words) / real'(two_cycles));
  endtask

  // truncation at the key-length limit
  task automatic test_truncation();
    int limits[3] = '{1, 4, 64};

    ready_policy = READY_RANDOM;
    ready_percent = 80;
    gap_percent = 10;

    foreach (limits[index]) begin
      int   limit;
      int   short_length;
      key_t base;

      limit = limits[index];
      short_length = limit > 1 ? limit - 1 : 1;
      base = stream.random_key(100);
      stream.add_config(limit, 32'h1000 * limit);
      for (int record = 0; record < RECORDS; record++) begin
        int lane;
        int slot;
        lane = record % LANES;
        slot = record / LANES;
        case (lane)
          0: stream.add_record(stream.random_key(slot == 0 ? limit + 1 : short_length));
          1: stream.add_record(stream.random_key(slot == 7 ? limit + 1 : short_length));
          2: stream.add_record(stream.random_key(slot == 0 ? 100 : limit));
          3: stream.add_record(stream.random_key(slot == 7 ? 100 : limit));
          4: stream.add_record(stream.random_key(limit));
          default: stream.add_record(cut(base, limit + (slot % 2 == 0 ? 0 : 1 + stream.below(40))));
        endcase
      end

      // the new limit applies from the record after the configuration beat
      repeat (3) stream.add_record(stream.random_key(limit + 5));
      stream.add_config(limit < 64 ? limit + 1 : 63, 32'h1000 * limit + 32'h100);
      repeat (3) stream.add_record(stream.random_key(limit + 1));
      stream.end_run();
    end

    repeat (6) begin
      int   limit;
      key_t base;
      limit = 1 + stream.below(64);
      base = stream.random_key(100);
      stream.add_config(limit, stream.next());
      repeat (RECORDS + stream.below(RECORDS)) begin
        int lengths[5];
        lengths = '{limit > 1 ? limit - 1 : 1, limit, limit + 1, limit + 2, 100};
        stream.add_record(cut(base, lengths[stream.below(5)]));
      end
      stream.end_run();
    end
    send();
    drain();
  endtask

  // resets
  task automatic test_reset();
    int start;

    // random start: the design runs unreset for six cycles and is not judged
    rst_n = 1'b1;
    reset_request = 0;
    wait_cycles(6);
    if (reset_seen) fail("bench: the random start was reset");
    reset_request = 1;

    // a record offered in the first cycle after release
    stream.add_record(stream.random_key(5));
    stream.end_run();
    send();
    repeat (2 * RECORDS + 5) stream.add_record(stream.random_key(1 + stream.below(20)));
    stream.end_run();
    send();
    drain();

    // lanes holding finished words with out_ready low, ingress busy
    ready_policy = READY_NEVER;
    hold_watchdog = 1'b1;
    stream.add_config(8, 32'h5000);
    repeat (4 * RECORDS) stream.add_record(stream.random_key(20));
    stream.end_run();
    send();
    while (beat_queue.size() > 0) @(posedge clk);
    wait_cycles(300);
    repeat (8 * RECORDS) stream.add_record(stream.random_key(8));
    stream.end_run();
    send();
    wait_cycles(20);
    reset_on_ingress = 1'b1;
    while (reset_on_ingress) @(posedge clk);
    beat_queue.delete();
    presenting = 1'b0;

    // After reset the limit is 64 and the tag base 0, so a word from before
    // (tag 5000 and up, 20-byte keys truncated at 8) cannot match.
    stream.add_record(stream.random_key(20));
    repeat (RECORDS + 10) stream.add_record(stream.random_key(20));
    stream.end_run();
    send();
    wait_cycles(20);
    ready_policy = READY_ALWAYS;
    hold_watchdog = 1'b0;
    drain();

    // a word taken on the reset edge
    ready_policy = READY_RANDOM;
    ready_percent = 50;
    repeat (4 * RECORDS) stream.add_record(stream.random_key(4));
    stream.end_run();
    send();
    start = words_checked;
    while (words_checked < start + LANES) @(posedge clk);
    reset_on_egress = 1'b1;
    while (reset_on_egress) @(posedge clk);
    if (words_at_reset == 0) fail("bench: no word on the reset edge");
    drain();

    // back-to-back resets, traffic offered throughout
    repeat (3 * RECORDS) stream.add_record(stream.random_key(1 + stream.below(30)));
    stream.end_run();
    send();
    reset_pattern = '{1, 1, 0, 1, 0, 1, 1, 0, 1, 1, 1, 0, 0, 1, 1, 1, 1, 0};
    while (reset_pattern.size() > 0) @(posedge clk);
    drain();
    repeat (2 * RECORDS) stream.add_record(stream.random_key(1 + stream.below(30)));
    stream.end_run();
    send();
    drain();

    // resets of one to three cycles at random points of random traffic
    for (int round = 0; round < 6; round++) begin
      ready_percent = 30 + 10 * round;
      gap_percent = 5 * round;
      repeat (2 * RECORDS) stream.add_record(stream.random_key(1 + stream.below(40)));
      stream.end_run();
      send();
      wait_cycles(20 + stream.below(300));
      reset_now(1 + stream.below(3));
      drain();
    end

    $display("reset: %0d resets, %0d beats lost and %0d words taken on reset edges", resets, beats_lost, words_at_reset);
  endtask

  // directed cases from the reference model
  logic [255:0] index_memory[64];
  logic [255:0] case_memory[CASE_ENTRIES];

  task automatic test_cases();
    string        names[$];
    int           corrupt;
    int           case_words;

    corrupt = -1;
    void'($value$plusargs("corrupt=%d", corrupt));
    foreach (index_memory[entry]) index_memory[entry] = '1;
    $readmemh("tests/cases/index.hex", index_memory);
    foreach (index_memory[entry]) begin
      if (index_memory[entry] == '0) break;
      if (index_memory[entry] == '1) begin
        fail("tests/cases/index.hex is missing or has no end mark");
        return;
      end
      names.push_back($sformatf("%0s", index_memory[entry]));
    end
    if (names.size() == 0) fail("no cases in tests/cases/index.hex");

    case_words = 0;
    foreach (names[number]) begin
      string       path;
      kps_beat_t   beats[$];
      logic [63:0] words[$];
      kps_model    reference;
      int          entry;
      bit          found;

      path = {"tests/cases/", names[number], ".hex"};
      foreach (case_memory[index]) case_memory[index] = '1;
      $readmemh(path, case_memory);

      // beats, then the words for this lane count
      entry = 0;
      found = 1'b0;
      while (case_memory[entry] != 0) begin
        case (case_memory[entry])
          1: begin
            kps_beat_t beat;
            beat = '0;
            beat.last = case_memory[entry+1][0];
            beat.user = case_memory[entry+2][8:0];
            beat.keep = case_memory[entry+3][31:0];
            beat.data = case_memory[entry+4];
            beats.push_back(beat);
            entry += 5;
          end
          2: begin
            int count;
            bit ours;
            count = int'(case_memory[entry+2]);
            ours = case_memory[entry+1] == 256'(LANES);
            found |= ours;
            entry += 3;
            for (int word = 0; word < count; word++) begin
              if (case_memory[entry] != 3) begin
                fail($sformatf("%s: word expected at entry %0d", path, entry));
                return;
              end
              if (ours) words.push_back(case_memory[entry+1][63:0]);
              entry += 2;
            end
          end
          default: begin
            fail($sformatf("%s is missing or unreadable at entry %0d", path, entry));
            return;
          end
        endcase
        if (entry >= CASE_ENTRIES - 5) begin
          fail($sformatf("%s has no end mark", path));
          return;
        end
      end
      if (!found || beats.size() == 0) begin
        fail($sformatf("%s has no beats or no words for LANES = %0d", path, LANES));
        return;
      end

      // The bench's own model must agree with the file before the file
      // judges the design.
      reference = new(LANES);
      foreach (beats[index]) reference.push_beat(beats[index].data, beats[index].keep, beats[index].user, beats[index].last);
      if (reference.words.size() != words.size()) begin
        fail($sformatf("%s: the bench model gives %0d words, the file %0d", path, reference.words.size(), words.size()));
        return;
      end
      foreach (words[index]) begin
        if (reference.words[index] !== words[index]) begin
          fail($sformatf("%s: word %0d is %016h in the file, %016h in the bench model",
                         path, index, words[index], reference.words[index]));
          return;
        end
      end

      if (number > 0) reset_now(1);
      if (number % 2 == 1) begin
        ready_policy = READY_RANDOM;
        ready_percent = 75;
        gap_percent = 10;
      end else begin
        ready_policy = READY_ALWAYS;
        gap_percent = 0;
      end
      model_feeds_expected = 1'b0;
      foreach (words[index]) begin
        if (case_words == corrupt) begin
          $display("cases: word %0d of %s corrupted on purpose", index, names[number]);
          words[index][0] = !words[index][0];
        end
        expected.push_back(words[index]);
        case_words++;
      end
      foreach (beats[index]) beat_queue.push_back(beats[index]);
      drain();
      $display("cases: %s, %0d beats, %0d words", names[number], beats.size(), words.size());
    end
  endtask

  // random mixes
  task automatic test_random();
    int records;

    records = 2500;
    void'($value$plusargs("records=%d", records));
    for (int segment = 0; segment < records / 250; segment++) begin
      case (stream.below(5))
        0: ready_policy = READY_ALWAYS;
        1: ready_policy = READY_TOGGLE;
        default: begin
          ready_policy = READY_RANDOM;
          ready_percent = 10 + stream.below(91);
        end
      endcase
      gap_percent = stream.below(4) == 0 ? 0 : stream.below(60);

      repeat (250) begin
        int   length;
        int   choice;
        key_t key;

        choice = stream.below(100);
        length = choice < 60 ? 1 + stream.below(16) : choice < 90 ? 17 + stream.below(48) : 65 + stream.below(56);
        key = stream.random_key(length);
        if (stream.chance(5)) stream.add_null(stream.chance(50));
        if (stream.chance(4)) begin
          stream.add_null();
          stream.add_chunk(stream.random_key(1 + stream.below(4)), 1'b0);
        end
        if (stream.chance(10)) add_scattered_record(key);
        else stream.add_record(key);
        if (stream.chance(2)) stream.add_config(stream.chance(50) ? 64 : 1 + stream.below(64), stream.next(), stream.chance(50));
        if (stream.chance(3)) stream.end_run();
      end
      stream.end_run();
      send();

      // an occasional reset, on a transfer or at a random point
      if (stream.chance(25)) begin
        wait_cycles(stream.below(200));
        case (stream.below(3))
          0: reset_on_ingress = 1'b1;
          1: reset_on_egress = 1'b1;
          default: reset_request = 1 + stream.below(3);
        endcase
      end
      while (beat_queue.size() > 200) @(posedge clk);
    end

    // an egress transfer with no traffic left would never come
    reset_on_egress = 1'b0;
    reset_on_ingress = 1'b0;
    ready_policy = READY_RANDOM;
    ready_percent = 50;
    drain();
    $display("random: %0d resets", resets);
  endtask

  // run selection
  initial begin
    string test;
    int    seed;

    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    foreach (window_beats[mark]) begin
      window_bytes[mark] = 0;
      window_beats[mark] = 0;
      window_first[mark] = 0;
      window_last[mark] = 0;
    end
    model = new(LANES);
    stream = new(seed);
    pacing = new(seed + 1000);
    void'($value$plusargs("period_ns=%f", period_ns));
    $display("kps_tb: test %s, seed %0d, LANES %0d, period %.3f ns", test, seed, LANES, period_ns);

    case (test)
      "workload":     test_workload();
      "rate":         test_rate();
      "lengths":      test_lengths();
      "ties":         test_ties();
      "groups":       test_groups();
      "backpressure": test_backpressure();
      "indices":      test_indices();
      "truncation":   test_truncation();
      "reset":        test_reset();
      "cases":        test_cases();
      "random":       test_random();
      "staging_rate": test_staging_rate();
      "queue_rate":   test_queue_rate();
      "drain":        test_drain();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    if (!failed) begin
      drain();
      $display("kps_tb: %0d beats taken, %0d words checked, %0d cycles", beats_accepted, words_checked, cycle);
`ifdef KPS_BENCH_PROBES
      $display("kps_tb: %0d chunk_select checks", chunk_checks.sum());
      $display("kps_tb: %0d lane cycles waited on a full write queue", queue_waits.sum());
      if (beats_accepted > 0 && chunk_checks.sum() == 0) fail("no chunk_select check ran, though beats were taken");
`endif
    end
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
