  // full load: every stream open and misaligned, peers at the stated latencies

  task automatic test_full_load();
    int per_stream;
    longint total;
    longint cycles;
    longint bytes;
    real page_cycles;
    int figure;
    int streams[$];
    per_stream = 6;
    startup();
    rd_latency = 96;
    wr_latency = 100;
    xlat_latency = 8;
    // latency overrides, for diagnosis only
    void'($value$plusargs("rd_latency=%d", rd_latency));
    void'($value$plusargs("wr_latency=%d", wr_latency));
    void'($value$plusargs("xlat_latency=%d", xlat_latency));
    total = longint'(num_streams) * per_stream * PAGE;
    window_lo = total / 10;
    window_hi = total * 9 / 10;
    for (int k = 0; k < per_stream; k++) begin
      for (int s = 0; s < num_streams; s++) begin
        void'(push_desc(make_desc(s, src_at(0, s) + 'h020 + k * PAGE, dst_at(0, s) + 'h840 + k * PAGE, PAGE,
                                  k < per_stream - 1)));
      end
    end
    for (int s = 0; s < num_streams; s++) begin
      cmd(OP_ENABLE, s);
      streams.push_back(s);
    end
    wait_streams_done(streams);
    cycles = window_hi_cycle - window_lo_cycle;
    bytes = window_hi_bytes - window_lo_bytes;
    if (window_hi_cycle < 0 || bytes <= 0) begin
      mismatch("full load: no sustained window");
    end else begin
      page_cycles = real'(cycles) * PAGE / real'(bytes);
      figure = int'(page_cycles + 0.5);
      $display("full load: %0d bytes in %0d cycles, %0.2f cycles per 4 KB", bytes, cycles, page_cycles);
      $display("full load: %0.2f R beats and %0.2f AR bursts per 4 KB written, R busy in %0.1f%% of the cycles",
               real'(window_hi_beats - window_lo_beats) * PAGE / real'(bytes),
               real'(window_hi_ars - window_lo_ars) * PAGE / real'(bytes),
               100.0 * real'(window_hi_beats - window_lo_beats) / real'(cycles));
      $display("full load: %0.1f read beats outstanding on average",
               real'(window_hi_open - window_lo_open) / real'(cycles));
      $display("FIGURE full_load_start_ns %0d", int'(window_lo_time));
      $display("FIGURE full_load_end_ns %0d", int'(window_hi_time));
      $display("FIGURE page_cycles %0d", figure);
      if (figure > 66) mismatch($sformatf("full load: %0d cycles per 4 KB, limit 66", figure));
    end
    foreach (streams[i]) expect_settled(streams[i], "full load end");
    expect_single_writes("full load");
  endtask

  // quarter load: one stream, R beats every fourth cycle

  task automatic test_quarter_load();
    int count;
    longint total;
    real page_cycles;
    count = 40;
    startup();
    rd_latency = 96;
    wr_latency = 100;
    xlat_latency = 8;
    void'($value$plusargs("rd_latency=%d", rd_latency));
    void'($value$plusargs("wr_latency=%d", wr_latency));
    void'($value$plusargs("xlat_latency=%d", xlat_latency));
    r_gap = 4;
    total = longint'(count) * PAGE;
    window_lo = total / 10;
    window_hi = total * 9 / 10;
    cmd(OP_ENABLE, 0);
    for (int k = 0; k < count; k++) begin
      void'(push_desc(make_desc(0, src_at(0, 0) + 'h020 + k * PAGE, dst_at(0, 0) + 'h840 + k * PAGE, PAGE,
                                k < count - 1)));
    end
    wait_streams_done('{0});
    if (window_hi_cycle > 0) begin
      page_cycles = real'(window_hi_cycle - window_lo_cycle) * PAGE / real'(window_hi_bytes - window_lo_bytes);
      $display("quarter load: %0.2f cycles per 4 KB", page_cycles);
      $display("FIGURE quarter_load_start_ns %0d", int'(window_lo_time));
      $display("FIGURE quarter_load_end_ns %0d", int'(window_hi_time));
      if (page_cycles < 4.0 * 64.0) mismatch("quarter load ran faster than its R beats allow");
    end
    expect_settled(0, "quarter load end");
    expect_single_writes("quarter load");
  endtask

  // idle: no stream open, the control port polled

  task automatic test_idle();
    longint start;
    int polls;
    logic [31:0] value;
    status_t s;
    startup();
    start = fabric_cyc;
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    polls = 0;
    while (fabric_cyc - start < 3000) begin
      expect_reg(REG_ID, ID_VALUE, "idle ID");
      get_status(polls % num_streams, s);
      if (s.state != STATE_IDLE || s.queued != 0 || s.enabled || s.error || s.busy || s.stop_set || s.resume_pending) begin
        mismatch($sformatf("idle: stream %0d status %s", polls % num_streams, status_text(s)));
      end
      polls++;
    end
    reg_read(REG_CORE_STATUS, value);
    if (value[0] || value[1] || value[15:8] != num_streams) mismatch($sformatf("idle: CORE_STATUS 0x%08h", value));
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    $display("idle: %0d polls", polls);
    if (lines_written != 0 || desc_valid) mismatch("idle: traffic seen");
  endtask

  // faults and resume

  // one descriptor of three pages, source and destination at the same page offset, so
  // that each chunk has pages of its own; chunk 2 starts at 0xF00
  task automatic fault_pair(int stream, bit dst_first);
    desc_t d;
    desc_rec r;
    int mark;
    bit first_write;
    longint unsigned src_page;
    longint unsigned dst_page;
    d = make_desc(stream, src_at(1, stream) + 'h100, dst_at(1, stream) + 'h100, 'h3000);
    src_page = src_at(1, stream) + 'h1000;
    dst_page = dst_at(1, stream) + 'h1000;
    set_fault(src_page, 0);
    set_fault(dst_page, 1);
    if (dst_first) delay_xlat(src_page, 0, 12);
    else delay_xlat(dst_page, 1, 12);
    mark = prq_log.size();
    fault_timing_armed = 1;
    cmd(OP_ENABLE, stream);
    r = push_desc(d);
    wait_prq(mark + 2);
    // the generic check holds the two to their arrival order
    first_write = decode_prq(prq_log[mark].data).write;
    if (first_write != dst_first) $display("note: stream %0d faults arrived %s first, not as the delays intended", stream, first_write ? "destination" : "source");
    expect_prq(mark + (first_write ? 1 : 0), KIND_FAULT, stream, 0, src_page, d.desc_id, 'hF00);
    expect_prq(mark + (first_write ? 0 : 1), KIND_FAULT, stream, 1, dst_page, d.desc_id, 'hF00);
    wait_state(stream, STATE_PAUSED);
    expect_status(stream, "paused on two faults", STATE_PAUSED, 1, 1, 0, -1, 0, 1, 0, d.desc_id);
    expect_written(d, 0, 'hF00, "before the stop byte");
    expect_unwritten(d, 'hF00, 'h3000, "after the stop byte");
    check_ckpt(stream, r, 'hF00, 1, 1);
    if (prq_log.size() != mark + 2) mismatch($sformatf("stream %0d: %0d page requests, expected 2", stream, prq_log.size() - mark));
    service_faults(mark);
    cmd(OP_RESUME, stream);
    wait_streams_done('{stream});
    expect_settled(stream, "resumed after two faults");
  endtask

  // a fault on the page fetched ahead while chunk 1 is still being read and written
  task automatic fault_ahead(int stream);
    desc_t d;
    desc_rec r;
    int mark;
    longint unsigned dst_page;
    d = make_desc(stream, src_at(1, stream) + 'h020, dst_at(1, stream) + 'h840, 'h2000);
    dst_page = dst_at(1, stream) + 'h1000;
    set_fault(dst_page, 1);
    mark = prq_log.size();
    fault_timing_armed = 1;
    r_gap = 3;
    cmd(OP_ENABLE, stream);
    r = push_desc(d);
    wait_prq(mark + 1);
    expect_prq(mark, KIND_FAULT, stream, 1, dst_page, d.desc_id, 'h7C0);
    wait_state(stream, STATE_PAUSED);
    r_gap = 1;
    expect_status(stream, "paused on a fault ahead", STATE_PAUSED, 1, 1, 0, -1, 0, 1, 0, d.desc_id);
    expect_written(d, 0, 'h7C0, "chunk before the fault ahead");
    expect_unwritten(d, 'h7C0, 'h2000, "after the fault ahead");
    check_ckpt(stream, r, 'h7C0, 0, 1);
    if (prq_log.size() != mark + 1) mismatch($sformatf("stream %0d: %0d page requests, expected 1", stream, prq_log.size() - mark));
    service_faults(mark);
    cmd(OP_RESUME, stream);
    wait_streams_done('{stream});
    expect_settled(stream, "resumed after a fault ahead");
  endtask

  // RESUME written while writes before the stop byte cannot complete
  task automatic resume_early(int stream);
    desc_t d;
    desc_rec r;
    int mark;
    status_t st;
    d = make_desc(stream, src_at(1, stream) + 'h100, dst_at(1, stream) + 'h100, 'h3000);
    set_fault(src_at(1, stream) + 'h1000, 0);
    mark = prq_log.size();
    cmd(OP_ENABLE, stream);
    w_block = 1;
    r = push_desc(d);
    wait_prq(mark + 1);
    expect_prq(mark, KIND_FAULT, stream, 0, src_at(1, stream) + 'h1000, d.desc_id, 'hF00);
    wait_cycles(100);
    service_faults(mark);
    cmd(OP_RESUME, stream);
    get_status(stream, st);
    if (!(st.state == STATE_RUN || st.state == STATE_STOPPING) || !st.resume_pending || !st.stop_set || !st.busy) begin
      mismatch($sformatf("resume before the pause: stream %0d status %s", stream, status_text(st)));
    end
    expect_unwritten(d, 'hF00, 'h3000, "resume pending");
    w_block = 0;
    wait_streams_done('{stream});
    expect_settled(stream, "after a pending resume");
    check_ckpt(stream, r, 'hF00, 1, 0);
  endtask

  // RESUME of a stream with no stop byte is dropped
  task automatic resume_dropped(int stream);
    desc_t d;
    int mark;
    cmd(OP_ENABLE, stream);
    cmd(OP_RESUME, stream);
    expect_status(stream, "resume without a fault", -1, 0, 1, 0, -1, 0, 0, 0);
    d = make_desc(stream, src_at(1, stream) + 'h100, dst_at(1, stream) + 'h100, 'h3000);
    set_fault(src_at(1, stream) + 'h1000, 0);
    mark = prq_log.size();
    fault_timing_armed = 1;
    void'(push_desc(d));
    wait_prq(mark + 1);
    wait_state(stream, STATE_PAUSED);
    wait_cycles(300);
    expect_status(stream, "still paused after a dropped resume", STATE_PAUSED, 1, 1, 0, -1, 0, 1, 0);
    if (prq_log.size() != mark + 1) mismatch($sformatf("stream %0d: %0d page requests, expected 1", stream, prq_log.size() - mark));
    service_faults(mark);
    cmd(OP_RESUME, stream);
    wait_streams_done('{stream});
  endtask

  // ABORT over a pending RESUME, then descriptors accepted after it
  task automatic abort_over_resume(int stream);
    desc_t first;
    desc_t second;
    desc_t third;
    desc_rec r1;
    desc_rec r2;
    desc_rec r3;
    int mark;
    first = make_desc(stream, src_at(1, stream) + 'h100, dst_at(1, stream) + 'h100, 'h3000);
    second = make_desc(stream, src_at(2, stream), dst_at(2, stream) + 'h10, 'h400);
    set_fault(src_at(1, stream) + 'h1000, 0);
    mark = prq_log.size();
    cmd(OP_ENABLE, stream);
    w_block = 1;
    r1 = push_desc(first, PARTIAL);
    r2 = push_desc(second, PARTIAL);
    wait_prq(mark + 1);
    service_faults(mark);
    cmd(OP_RESUME, stream);
    expect_status(stream, "resume pending before abort", -1, -1, 1, 0, -1, 1, 1, -1);
    cmd(OP_ABORT, stream);
    wait_cycles(50);
    w_block = 0;
    wait_quiet(64);
    expect_status(stream, "after abort", STATE_IDLE, 0, 0, 0, -1, 0, 0, 0);
    expect_unwritten(first, 'hF00, 'h3000, "aborted after the stop byte");
    expect_unwritten(second, 0, 'h400, "aborted queued descriptor");
    third = make_desc(stream, src_at(3, stream) + 'h33, dst_at(3, stream) + 'h5, 'h900);
    r3 = push_desc(third);
    wait_accepted(r3);
    wait_cycles(200);
    expect_status(stream, "descriptor after abort, disabled", STATE_IDLE, 1, 0, 0, -1, 0, 0, 0, third.desc_id);
    expect_unwritten(third, 0, 'h900, "descriptor before enable");
    cmd(OP_ENABLE, stream);
    wait_streams_done('{stream});
    expect_settled(stream, "after abort and enable");
  endtask

  // a fault in the second descriptor of a stream: the checkpoint names the head
  task automatic fault_second(int stream);
    desc_t first;
    desc_t second;
    desc_rec r2;
    int mark;
    first = make_desc(stream, src_at(1, stream), dst_at(1, stream), 'h1000);
    second = make_desc(stream, src_at(2, stream) + 'h300, dst_at(2, stream) + 'h300, 'h1000);
    set_fault(dst_at(2, stream), 1);
    mark = prq_log.size();
    cmd(OP_ENABLE, stream);
    void'(push_desc(first));
    r2 = push_desc(second);
    wait_prq(mark + 1);
    expect_prq(mark, KIND_FAULT, stream, 1, dst_at(2, stream), second.desc_id, 0);
    wait_state(stream, STATE_PAUSED);
    expect_status(stream, "paused in the second descriptor", STATE_PAUSED, 1, 1, 0, -1, 0, 1, 0, second.desc_id);
    expect_written(first, 0, 'h1000, "first descriptor");
    expect_unwritten(second, 0, 'h1000, "second descriptor");
    check_ckpt(stream, r2, 0, 0, 1);
    service_faults(mark);
    cmd(OP_RESUME, stream);
    wait_streams_done('{stream});
  endtask

  // faults of two streams arrive in the order the translation answers them
  task automatic fault_two_streams(int a, int b);
    int mark;
    bit first_b;
    desc_t da;
    desc_t db;
    da = make_desc(a, src_at(1, a) + 'h100, dst_at(1, a) + 'h100, 'h1800);
    db = make_desc(b, src_at(1, b) + 'h100, dst_at(1, b) + 'h100, 'h1800);
    set_fault(src_at(1, a) + 'h1000, 0);
    set_fault(dst_at(1, b) + 'h1000, 1);
    delay_xlat(src_at(1, a) + 'h1000, 0, 40);
    mark = prq_log.size();
    cmd(OP_ENABLE, a);
    cmd(OP_ENABLE, b);
    void'(push_desc(da));
    void'(push_desc(db));
    wait_prq(mark + 2);
    first_b = decode_prq(prq_log[mark].data).stream == b;
    if (!first_b) $display("note: the fault of stream %0d arrived first, not as the delays intended", a);
    expect_prq(mark + (first_b ? 0 : 1), KIND_FAULT, b, 1, dst_at(1, b) + 'h1000, db.desc_id, 'hF00);
    expect_prq(mark + (first_b ? 1 : 0), KIND_FAULT, a, 0, src_at(1, a) + 'h1000, da.desc_id, 'hF00);
    wait_state(a, STATE_PAUSED);
    wait_state(b, STATE_PAUSED);
    service_faults(mark);
    cmd(OP_RESUME, b);
    cmd(OP_RESUME, a);
    wait_streams_done('{a, b});
  endtask

  // chunks 1 and 2 both fault, chunk 1 first: only chunk 1 asks, chunk 2 asks after the resume
  task automatic fault_beyond_stop(int stream);
    desc_t d;
    desc_rec r;
    int mark;
    int late;
    logic [31:0] count;
    logic [31:0] dptr;
    logic [31:0] poff;
    longint unsigned page1;
    longint unsigned page2;
    d = make_desc(stream, src_at(1, stream) + 'h100, dst_at(1, stream) + 'h100, 'h3000);
    page1 = src_at(1, stream) + 'h1000;
    page2 = src_at(1, stream) + 'h2000;
    set_fault(page1, 0);
    set_fault(page2, 0);
    delay_xlat(page1, 0, 30);
    delay_xlat(page2, 0, 90);
    mark = prq_log.size();
    cmd(OP_ENABLE, stream);
    r = push_desc(d);
    wait_prq(mark + 1);
    expect_prq(mark, KIND_FAULT, stream, 0, page1, d.desc_id, 'hF00);
    wait_state(stream, STATE_PAUSED);
    wait_cycles(150);
    if (prq_log.size() != mark + 1) mismatch($sformatf("stream %0d: %0d page requests with a fault beyond the stop byte, expected 1", stream, prq_log.size() - mark));
    late = 0;
    foreach (fault_log[i]) begin
      if (!fault_log[i].matched && fault_log[i].vpn == (page2 >> 12)) begin
        fault_log[i].matched = 1;
        late++;
      end
    end
    if (late == 0) $display("note: stream %0d: chunk 2 was not translated before the pause", stream);
    expect_status(stream, "paused before a fault beyond the stop byte", STATE_PAUSED, 1, 1, 0, -1, 0, 1, 0, d.desc_id);
    check_ckpt(stream, r, 'hF00, 1, 0);
    service_faults(mark);
    xlat_extra.delete();
    w_block = 1;
    cmd(OP_RESUME, stream);
    wait_prq(mark + 2);
    expect_prq(mark + 1, KIND_FAULT, stream, 0, page2, d.desc_id, 'h1F00);
    wait_cycles(20);
    get_ckpt(stream, count, dptr, poff);
    if (count != 'hF00) mismatch($sformatf("stream %0d CKPT_COUNT 0x%0h before the second pause, expected 0xF00", stream, count));
    if (poff[25:0] != ckpt_poff(d, 'h1F00, 1, 0)) mismatch($sformatf("stream %0d CKPT_POFF 0x%07h after the second fault", stream, poff[25:0]));
    w_block = 0;
    wait_state(stream, STATE_PAUSED);
    expect_written(d, 0, 'h1F00, "before the second stop byte");
    expect_unwritten(d, 'h1F00, 'h3000, "after the second stop byte");
    check_ckpt(stream, r, 'h1F00, 1, 0);
    service_faults(mark + 1);
    cmd(OP_RESUME, stream);
    wait_streams_done('{stream});
    expect_settled(stream, "resumed after a fault beyond the stop byte");
  endtask

  task automatic test_faults();
    startup();
    rd_latency = 30;
    wr_latency = 30;
    xlat_latency = 6;
    fault_pair(1, 0);
    fault_pair(2, 1);
    fault_ahead(3);
    resume_early(4);
    resume_dropped(5);
    abort_over_resume(6);
    fault_second(7);
    fault_two_streams(8, 9);
    fault_beyond_stop(10);
    if (fault_timing_worst < 0) mismatch("fault path timing never measured");
    else $display("fault path: worst %0d cycles", fault_timing_worst);
    review_faults();
  endtask

  // ordering

  // segments of one destination range dealt to three streams, so that lines are shared
  task automatic shared_lines(int first_stream);
    longint unsigned at;
    longint unsigned base;
    int owner;
    int length;
    int run;
    desc_t d;
    desc_t pending[3][$];
    base = dst_at(4, first_stream) + 'h10;
    at = base;
    owner = 0;
    for (int k = 0; k < 30; k++) begin
      run = 1 + ($urandom % 2);
      for (int j = 0; j < run; j++) begin
        length = 1 + ($urandom % 150);
        if (k % 7 == 3) length = 200 + ($urandom % 300);
        d = make_desc(first_stream + owner, src_at(4, first_stream + owner) + k * 'h400 + ($urandom % 64), at, length,
                      j < run - 1);
        pending[owner].push_back(d);
        at += length;
      end
      owner = (owner + 1) % 3;
    end
    for (int s = 0; s < 3; s++) cmd(OP_ENABLE, first_stream + s);
    for (int k = 0; k < 40; k++) begin
      for (int s = 0; s < 3; s++) begin
        if (pending[s].size() > 0) void'(push_desc(pending[s].pop_front()));
      end
    end
    wait_streams_done('{first_stream, first_stream + 1, first_stream + 2});
  endtask

  // a merged line of one stream, then a full write of the same line by another, W held
  task automatic merged_then_full(int a, int b);
    longint unsigned line;
    line = dst_at(5, a);
    cmd(OP_ENABLE, a);
    cmd(OP_ENABLE, b);
    w_block = 1;
    void'(push_desc(make_desc(a, src_at(5, a) + 'h7, line, 'h20, 1)));
    void'(push_desc(make_desc(a, src_at(5, a) + 'h207, line + 'h20, 'hE0)));
    wait_queue_empty(a);
    void'(push_desc(make_desc(b, src_at(5, b) + 'h31, line, 'h80)));
    wait_cycles(150);
    w_block = 0;
    wait_streams_done('{a, b});
  endtask

  // a full line that ends a descriptor, then 8 bytes of it from the next one, W held
  task automatic full_then_partial(int stream);
    longint unsigned line;
    line = dst_at(5, stream) + 'h1000;
    cmd(OP_ENABLE, stream);
    w_block = 1;
    void'(push_desc(make_desc(stream, src_at(5, stream) + 'h13, line, 64)));
    void'(push_desc(make_desc(stream, src_at(5, stream) + 'h400, line + 8, 8)));
    void'(push_desc(make_desc(stream, src_at(5, stream) + 'h801, line + 'h40 - 'h20, 'h60)));
    void'(push_desc(make_desc(stream, src_at(5, stream) + 'hC3A, line + 'h50, 4)));
    wait_cycles(200);
    w_block = 0;
    wait_streams_done('{stream});
  endtask

  // a chain of odd lengths and back-to-back descriptors without chain
  task automatic chained(int a, int b);
    int lengths[6] = '{100, 37, 300, 1, 64, 5000};
    longint unsigned at;
    cmd(OP_ENABLE, a);
    cmd(OP_ENABLE, b);
    at = dst_at(6, a) + 'h33;
    foreach (lengths[i]) begin
      void'(push_desc(make_desc(a, src_at(6, a) + i * 'h2000 + i * 5, at, lengths[i], i < 5)));
      at += lengths[i];
    end
    at = dst_at(6, b) + 'h3F;
    for (int i = 0; i < 8; i++) begin
      void'(push_desc(make_desc(b, src_at(6, b) + i * 'h1000 + 'h11 * i, at, 20 + i * 9)));
      at += 20 + i * 9;
    end
    wait_streams_done('{a, b});
  endtask

  // eight 8-byte descriptors in one line, then another stream behind them on the link
  task automatic small_in_line(int a, int b);
    longint unsigned line;
    line = dst_at(7, a) + 'h40;
    cmd(OP_ENABLE, a);
    cmd(OP_ENABLE, b);
    for (int i = 0; i < 8; i++) begin
      void'(push_desc(make_desc(a, src_at(7, a) + i * 'h100 + i, line + i * 8, 8, i < 7)));
    end
    void'(push_desc(make_desc(b, src_at(7, b) + 'h9, dst_at(7, b) + 'h21, 'h300)));
    wait_streams_done('{a, b});
  endtask

  // FLUSH writes a held tail, then the chain goes on
  task automatic flush_tail(int stream);
    desc_t first;
    desc_t second;
    status_t s;
    first = make_desc(stream, src_at(8, stream) + 'h5, dst_at(8, stream) + 'h10, 'h50, 1);
    second = make_desc(stream, src_at(8, stream) + 'h205, dst_at(8, stream) + 'h60, 'h30);
    cmd(OP_ENABLE, stream);
    void'(push_desc(first));
    wait_queue_empty(stream);
    wait_quiet(64);
    get_status(stream, s);
    if (!s.busy) mismatch($sformatf("held tail: stream %0d status %s", stream, status_text(s)));
    expect_written(first, 0, 'h30, "lines before the held tail");
    expect_unwritten(first, 'h30, 'h50, "held tail");
    cmd(OP_FLUSH, stream);
    wait_quiet(64);
    expect_written(first, 0, 'h50, "flushed tail");
    expect_status(stream, "after flush", STATE_RUN, 0, 1, 0, -1, 0, 0, 0);
    void'(push_desc(second));
    wait_streams_done('{stream});
  endtask

  // two streams on the same bytes at once: each byte from one of them
  task automatic same_bytes(int a, int b);
    longint unsigned at;
    at = dst_at(9, a) + 'h18;
    cmd(OP_ENABLE, a);
    cmd(OP_ENABLE, b);
    void'(push_desc(make_desc(a, src_at(9, a) + 'h3, at, 'h100)));
    void'(push_desc(make_desc(b, src_at(9, b) + 'h29, at, 'h100), PARTIAL));
    wait_streams_done('{a, b});
  endtask

  // a chain whose next descriptor does not continue the held line
  task automatic broken_chain(int stream);
    longint unsigned line;
    line = dst_at(10, stream);
    cmd(OP_ENABLE, stream);
    void'(push_desc(make_desc(stream, src_at(10, stream) + 'h1, line + 'h10, 'h20, 1)));
    void'(push_desc(make_desc(stream, src_at(10, stream) + 'h101, line + 'h8, 4)));
    wait_streams_done('{stream});
  endtask

  // overlapping writes of two streams, the second accepted after the first's queue emptied
  task automatic later_wins(int a, int b);
    longint unsigned at;
    at = dst_at(11, a) + 'h2C;
    cmd(OP_ENABLE, a);
    cmd(OP_ENABLE, b);
    void'(push_desc(make_desc(a, src_at(11, a) + 'h17, at, 'h1F0, 1)));
    void'(push_desc(make_desc(a, src_at(11, a) + 'h400, at + 'h1F0, 'h10)));
    wait_queue_empty(a);
    void'(push_desc(make_desc(b, src_at(11, b) + 'h3, at + 'h20, 'h1E8)));
    wait_streams_done('{a, b});
  endtask

  task automatic test_ordering();
    startup();
    rd_latency = 24;
    wr_latency = 40;
    xlat_latency = 4;
    w_ready_pct = 60;
    aw_ready_pct = 70;
    shared_lines(0);
    merged_then_full(3, 4);
    full_then_partial(5);
    chained(6, 7);
    small_in_line(8, 9);
    w_ready_pct = 100;
    aw_ready_pct = 100;
    flush_tail(10);
    w_ready_pct = 50;
    same_bytes(11, 12);
    broken_chain(13);
    later_wins(14, 15);
    w_ready_pct = 100;
    partial_over_held(0, 1);
    full_over_held(2, 3);
    partial_behind_full(4);
    w_ready_pct = 60;
    short_chain(5);
    w_ready_pct = 100;
    held_addresses();
    review_ordering();
    held_halves(0);
    held_halves(1);
    held_halves(2);
    held_halves(3);
  endtask

  // held lines of every stream, half of them with bytes only in the upper half of the line and
  // half only in the lower, the upper ones held first in even rounds and last in odd ones; the
  // chains then go on in even rounds and are flushed in odd ones, so each held line is read back
  // after other streams' lines were merged
  // A continued chain moves the stream's tail to its other entry and a flush does not, so rounds
  // 2 and 3 hold each line in the entry that rounds 0 and 1 left unused. Only the lines held first
  // see other entries written in the other half before they are read, and after four rounds every
  // entry has been such a line.
  task automatic held_halves(int round, int region = 30);
    longint unsigned line;
    desc_t first[32];
    desc_t rest[32];
    int streams[$];
    bit upper;
    for (int s = 0; s < num_streams; s++) begin
      cmd(OP_ENABLE, s);
      streams.push_back(s);
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < num_streams; s++) begin
        upper = (s % 2 == 0);
        if (upper != ((pass == 0) ^ (round % 2 == 1))) continue;
        line = dst_at(region, s) + round * 'h1000 + 'h80;
        if (upper) begin
          first[s] = make_desc(s, src_at(region, s) + round * 'h1000 + 'h13, line + 'h28, 'h10, 1);
          rest[s] = make_desc(s, src_at(region, s) + round * 'h1000 + 'h417, line + 'h38, 'h48);
        end else begin
          first[s] = make_desc(s, src_at(region, s) + round * 'h1000 + 'h25, line + 'h8, 'h10, 1);
          rest[s] = make_desc(s, src_at(region, s) + round * 'h1000 + 'h439, line + 'h18, 'h30);
        end
        void'(push_desc(first[s]));
      end
      wait_link_empty();
      wait_quiet(64);
    end
    foreach (streams[i]) expect_unwritten(first[streams[i]], 0, 'h10, "held half line");
    if (round % 2 == 0) begin
      foreach (streams[i]) void'(push_desc(rest[streams[i]]));
    end else begin
      foreach (streams[i]) cmd(OP_FLUSH, streams[i]);
      wait_quiet(64);
      foreach (streams[i]) void'(push_desc(rest[streams[i]]));
    end
    wait_streams_done(streams);
    foreach (streams[i]) begin
      expect_written(first[streams[i]], 0, 'h10, $sformatf("held half line, round %0d", round));
      expect_written(rest[streams[i]], 0, rest[streams[i]].length, $sformatf("after a held half line, round %0d", round));
    end
  endtask

  // every stream holds a chained line and continues it once the line is held, in frames with
  // the upper address bits all ones and then all zeros, so that each held entry compares
  // arriving lines in both values of its address bits; each held line leaves as one write
  task automatic held_addresses();
    longint unsigned held[32];
    logic [39:0] frame;
    longint unsigned va;
    longint unsigned src;
    desc_t rest[32];
    int streams[$];
    for (int s = 0; s < num_streams; s++) begin
      cmd(OP_ENABLE, s);
      streams.push_back(s);
    end
    for (int round = 0; round < 4; round++) begin
      for (int s = 0; s < num_streams; s++) begin
        frame = (round < 2) ? ~(40'(s) << 2 | 40'(round)) : (40'(s) << 2 | 40'(round)) + 40'h100;
        va = vpn_of(longint'(frame)) << 12;
        src = src_at(29, s) + round * 'h2000;
        if (round < 2) begin
          void'(push_desc(make_desc(s, src + 'h11, va + 'hF50, 'h50, 1)));
          rest[s] = make_desc(s, src + 'h1003, va + 'hFA0, 'h50);
          held[s] = pa_of(va + 'hF80) >> 6;
        end else begin
          void'(push_desc(make_desc(s, src + 'h11, va + 'h8, 'h18, 1)));
          rest[s] = make_desc(s, src + 'h1003, va + 'h20, 'h80);
          held[s] = pa_of(va) >> 6;
        end
      end
      wait_link_empty();
      wait_quiet(64);
      foreach (streams[i]) void'(push_desc(rest[streams[i]]));
      wait_streams_done(streams);
      foreach (streams[i]) begin
        longint unsigned line;
        line = held[streams[i]];
        if (!line_writes.exists(line) || line_writes[line] != 1) begin
          mismatch($sformatf("held line at pa 0x%0h of stream %0d written %0d times, expected once", line * 64,
                             streams[i], line_writes.exists(line) ? line_writes[line] : 0));
        end
      end
    end
  endtask

  // another stream's partial line on a held line: the held bytes are written first
  task automatic partial_over_held(int a, int b);
    longint unsigned line;
    desc_t first;
    desc_t other;
    desc_t rest;
    status_t s;
    line = dst_at(12, a) + 'h40;
    first = make_desc(a, src_at(12, a) + 'h5, line, 'h20, 1);
    other = make_desc(b, src_at(12, b) + 'h33, line + 'h10, 'h20);
    rest = make_desc(a, src_at(12, a) + 'h405, line + 'h20, 'h30);
    cmd(OP_ENABLE, a);
    cmd(OP_ENABLE, b);
    void'(push_desc(first));
    wait_queue_empty(a);
    wait_quiet(64);
    get_status(a, s);
    if (!s.busy) mismatch($sformatf("held line: stream %0d status %s", a, status_text(s)));
    expect_unwritten(first, 0, 'h20, "held line");
    void'(push_desc(other));
    wait_queue_empty(b);
    wait_quiet(64);
    expect_written(first, 0, 'h10, "held line written before another stream's line");
    expect_written(other, 0, 'h20, "another stream's line over a held line");
    void'(push_desc(rest));
    wait_streams_done('{a, b});
  endtask

  // another stream's full line on a held line, then the chain goes on
  task automatic full_over_held(int a, int b);
    longint unsigned line;
    desc_t first;
    desc_t other;
    desc_t rest;
    line = dst_at(12, a) + 'h1000;
    first = make_desc(a, src_at(12, a) + 'h1011, line + 'h8, 'h28, 1);
    other = make_desc(b, src_at(12, b) + 'h1027, line, 'hC0);
    rest = make_desc(a, src_at(12, a) + 'h1411, line + 'h30, 'h50);
    cmd(OP_ENABLE, a);
    cmd(OP_ENABLE, b);
    void'(push_desc(first));
    wait_queue_empty(a);
    wait_quiet(64);
    void'(push_desc(other));
    wait_queue_empty(b);
    void'(push_desc(rest));
    wait_streams_done('{a, b});
  endtask

  // a partial line that follows a full line of the same address through the candidate queue,
  // with the line before it holding the write port
  task automatic partial_behind_full(int stream);
    longint unsigned line;
    line = dst_at(12, stream) + 'h2040;
    cmd(OP_ENABLE, stream);
    w_block = 1;
    void'(push_desc(make_desc(stream, src_at(12, stream) + 'h2021, line - 'h40, 'hC0)));
    void'(push_desc(make_desc(stream, src_at(12, stream) + 'h2403, line + 'h8, 'h8)));
    void'(push_desc(make_desc(stream, src_at(12, stream) + 'h2807, line + 'h18, 'h30)));
    wait_cycles(200);
    w_block = 0;
    wait_streams_done('{stream});
  endtask

  // a chain of descriptors of two lines each while the write port is held
  task automatic short_chain(int stream);
    longint unsigned at;
    at = dst_at(12, stream) + 'h3030;
    cmd(OP_ENABLE, stream);
    w_block = 1;
    for (int i = 0; i < 10; i++) begin
      void'(push_desc(make_desc(stream, src_at(12, stream) + 'h3000 + i * 'h200 + i, at, 'h50, i < 9)));
      at += 'h50;
    end
    wait_cycles(300);
    w_block = 0;
    wait_streams_done('{stream});
  endtask

  // firmware: clear each faulting page, then RESUME its stream
  task automatic firmware();
    int seen;
    int upto;
    prq_t p;
    seen = prq_log.size();
    forever begin
      @(posedge core_clk);
      upto = prq_log.size();
      for (int i = seen; i < upto; i++) begin
        p = decode_prq(prq_log[i].data);
        if (p.kind == KIND_FAULT) begin
          fault_page.delete(page_key(p.address >> 12, p.write));
          cmd(OP_RESUME, p.stream);
        end
      end
      seen = upto;
    end
  endtask

  // page requests held back: faults of many streams and a read error, none lost

  task automatic test_prq_backpressure();
    desc_rec err_rec;
    desc_t d;
    int faults_before;
    int err_stream;
    int faulted[$];
    startup();
    rd_latency = 160;
    wr_latency = 30;
    xlat_latency = 6;
    err_stream = 15;
    for (int s = 0; s < 15; s++) begin
      cmd(OP_ENABLE, s);
      faulted.push_back(s);
    end
    cmd(OP_ENABLE, err_stream);
    prq_block = 1;
    d = make_desc(err_stream, src_at(12, err_stream), dst_at(12, err_stream), PAGE);
    rd_err_line[pa_of(d.src_va + 60 * 64) >> 6] = err_stream;
    err_rec = push_desc(d, UNDEFINED);
    // streams 0 to 7 fault on both pages of their first chunk, the rest on the source page
    for (int s = 0; s < 15; s++) begin
      d = make_desc(s, src_at(12, s) + 'h40, dst_at(12, s) + 'h40, 'h800);
      set_fault(d.src_va, 0);
      if (s < 8) set_fault(d.dst_va, 1);
      void'(push_desc(d));
    end
    wait_accepted(err_rec);
    wait_cycles(600);
    faults_before = fault_log.size();
    $display("prq back-pressure: %0d faults and %0d errors while prq_ready is low", faults_before, err_log.size());
    if (faults_before < 16) $display("note: fewer than sixteen faults arrived while prq_ready was low");
    if (err_log.size() != 1) mismatch("read error not delivered while prq_ready was low");
    if (prq_log.size() != 0) mismatch("page request taken while prq_ready was low");
    prq_block = 0;
    fork
      firmware();
    join_none
    wait_streams_done(faulted);
    disable fork;
    foreach (fault_log[i]) begin
      if (!fault_log[i].matched) mismatch($sformatf("fault on page 0x%0h write %0d without a page request",
                                                    fault_log[i].vpn, fault_log[i].write));
    end
    expect_status(err_stream, "read error", STATE_ERROR, -1, -1, 1, KIND_READ_ERROR, -1, -1, -1);
    cmd(OP_ABORT, err_stream);
    wait_quiet(64);
    expect_status(err_stream, "aborted after a read error", STATE_IDLE, 0, 0, 0, -1, 0, 0, 0);
    review_prq_backpressure();
  endtask

  // read and write error responses

  task automatic test_errors();
    desc_t d1;
    desc_t d2;
    desc_t d3;
    int mark;
    startup();
    rd_latency = 30;
    wr_latency = 30;
    xlat_latency = 4;
    for (int s = 1; s <= 3; s++) cmd(OP_ENABLE, s);
    mark = prq_log.size();
    d1 = make_desc(1, src_at(13, 1) + 'h40, dst_at(13, 1) + 'h80, 'h2000);
    rd_err_line[pa_of(d1.src_va + 40 * 64) >> 6] = 1;
    void'(push_desc(d1, UNDEFINED));
    void'(push_desc(make_desc(1, src_at(13, 1) + 'h4000, dst_at(13, 1) + 'h4000, 'h1000), UNDEFINED));
    void'(push_desc(make_desc(2, src_at(13, 2) + 'h11, dst_at(13, 2) + 'h7, 'h4000)));
    d3 = make_desc(3, src_at(13, 3) + 'h8, dst_at(13, 3) + 'h30, 'h2000);
    wr_err_line[pa_of(d3.dst_va + 'h30 + 50 * 64) >> 6] = 3;
    void'(push_desc(d3, UNDEFINED));
    wait_prq(mark + 2);
    wait_quiet(64);
    if (prq_log.size() != mark + 2) mismatch($sformatf("%0d page requests after two errors", prq_log.size() - mark));
    expect_status(1, "read error", STATE_ERROR, -1, 1, 1, KIND_READ_ERROR, 0, -1, -1);
    expect_status(3, "write error", STATE_ERROR, -1, 1, 1, KIND_WRITE_ERROR, 0, -1, -1);
    cmd(OP_ABORT, 1);
    cmd(OP_ABORT, 3);
    wait_quiet(64);
    expect_status(1, "read error aborted", STATE_IDLE, 0, 0, 0, -1, 0, 0, 0);
    expect_status(3, "write error aborted", STATE_IDLE, 0, 0, 0, -1, 0, 0, 0);
    cmd(OP_ENABLE, 1);
    cmd(OP_ENABLE, 3);
    void'(push_desc(make_desc(1, src_at(14, 1) + 'h3, dst_at(14, 1) + 'h5, 'h1234)));
    d2 = make_desc(3, src_at(14, 3) + 'h1F, dst_at(14, 3), 'h777);
    void'(push_desc(d2));
    wait_streams_done('{1, 2, 3});
    for (int s = 1; s <= 3; s++) expect_settled(s, "after errors");
    error_while_stopping(4);
    error_while_aborting(5);
    rd_latency = 120;
    for (int s = 0; s < num_streams; s++) abort_in_flight(s);
    abort_drain(59);
    rd_latency = 30;
    for (int s = 0; s < num_streams; s++) abort_in_translation(s);
    abort_held(7);
    for (int point = 0; point < 4; point++) abort_waiting_chunks(13, 28, point);
    held_halves(0, 31);
    held_halves(1, 31);
  endtask

  // ABORT while a one-chunk descriptor is read: nothing of it is written once the stream reads IDLE
  task automatic abort_in_flight(int stream);
    desc_t d;
    status_t st;
    longint start;
    int written;
    d = make_desc(stream, src_at(25, stream) + 'h8, dst_at(25, stream) + 'h30, 'hF00);
    cmd(OP_ENABLE, stream);
    void'(push_desc(d, PARTIAL));
    start = cyc;
    while (rd_bursts_open == 0 && cyc - start < 2000) @(posedge core_clk);
    cmd(OP_ABORT, stream);
    start = cyc;
    forever begin
      get_status(stream, st);
      if (st.state != STATE_ABORTING || cyc - start > 5000) break;
    end
    written = count_written(d);
    if (st.state != STATE_IDLE) mismatch($sformatf("abort in flight: stream %0d status %s", stream, status_text(st)));
    wait_quiet(64);
    if (count_written(d) != written) begin
      mismatch($sformatf("abort in flight: stream %0d wrote %0d bytes after it read IDLE", stream, count_written(d) - written));
    end
    expect_status(stream, "after an abort in flight", STATE_IDLE, 0, 0, 0, -1, 0, 0, 0, 0);
  endtask

  // ABORT while the only chunk waits for its translation, then a descriptor accepted after it
  task automatic abort_in_translation(int stream);
    desc_t first;
    desc_t next;
    desc_rec r;
    longint start;
    first = make_desc(stream, src_at(26, stream) + 'h10, dst_at(26, stream) + 'h20, 'h200);
    next = make_desc(stream, src_at(26, stream) + 'h1033, dst_at(26, stream) + 'h1005, 'h140);
    delay_xlat(first.src_va, 0, 150);
    cmd(OP_ENABLE, stream);
    r = push_desc(first, PARTIAL);
    wait_accepted(r);
    start = cyc;
    while (xlat_open == 0 && cyc - start < 2000) @(posedge core_clk);
    cmd(OP_ABORT, stream);
    r = push_desc(next);
    wait_accepted(r);
    expect_status(stream, "descriptor after an abort in translation", -1, 1, 0, 0, -1, 0, 0, -1, next.desc_id);
    wait_quiet(64);
    expect_status(stream, "abort in translation drained", STATE_IDLE, 1, 0, 0, -1, 0, 0, 0, next.desc_id);
    xlat_extra.delete(page_key(first.src_va >> 12, 0));
    cmd(OP_ENABLE, stream);
    wait_streams_done('{stream});
    expect_settled(stream, "after an abort in translation");
  endtask

  // reads and translation responses seen during one abort point, by physical page
  longint abort_read_cycle[longint unsigned];
  longint abort_rsp_cycle[longint unsigned];
  bit abort_watch;

  // ABORT while the first page of a long descriptor is read and the chunks behind it wait for
  // their source translations; those chunks are dropped, so their source pages are never read
  // and their destination bytes never written
  task automatic abort_waiting_chunks(int stream, int region, int point);
    desc_t d;
    longint start;
    longint abort_cycle;
    longint unsigned page;
    string what;
    what = $sformatf("abort with chunks waiting, stream %0d, point %0d", stream, point);
    d = make_desc(stream, src_at(region, stream) + point * 'h10000 + 'h40, dst_at(region, stream) + point * 'h10000 + 'h40,
                  'h5000);
    for (int i = 1; i <= 5; i++) delay_xlat(d.src_va + i * 'h1000, 0, 500);
    abort_read_cycle.delete();
    abort_rsp_cycle.delete();
    abort_watch = 1;
    fork
      while (abort_watch) begin
        @(posedge core_clk);
        if (axi_arvalid && axi_arready && !abort_read_cycle.exists(axi_araddr >> 12)) abort_read_cycle[axi_araddr >> 12] = cyc;
        if (xlat_rsp_valid && xlat_rsp_ready && !abort_rsp_cycle.exists(xlat_rsp_ppn)) abort_rsp_cycle[xlat_rsp_ppn] = cyc;
      end
    join_none

    cmd(OP_ENABLE, stream);
    void'(push_desc(d, PARTIAL));
    start = cyc;
    while (rd_bursts_open == 0 && cyc - start < 2000) @(posedge core_clk);
    wait_cycles(point * 12);
    cmd(OP_ABORT, stream);
    abort_cycle = cyc;
    wait_state(stream, STATE_IDLE);
    wait_quiet(64);
    abort_watch = 0;
    wait_cycles(1);

    // a page answered after the ABORT had no chunk issued before it
    for (int i = 1; i <= 5; i++) begin
      page = ppn_of((d.src_va >> 12) + i);
      if (abort_rsp_cycle.exists(page) && abort_rsp_cycle[page] <= abort_cycle + 4) continue;
      if (abort_read_cycle.exists(page)) begin
        mismatch($sformatf("%s: source page %0d read at cycle %0d after the ABORT at cycle %0d", what, i,
                           abort_read_cycle[page], abort_cycle));
      end
      expect_unwritten(d, i * 'h1000 - 'h40, (i * 'h1000 + 'hFC0 < d.length) ? i * 'h1000 + 'hFC0 : d.length, what);
    end
    expect_status(stream, what, STATE_IDLE, 0, 0, 0, -1, 0, 0, 0);
    for (int i = 1; i <= 5; i++) xlat_extra.delete(page_key((d.src_va >> 12) + i, 0));
  endtask

  // ABORT while a chunk that ends in a held line is still in flight
  task automatic abort_held(int stream);
    desc_t d;
    longint lines_before;
    d = make_desc(stream, src_at(27, stream) + 'h4008, dst_at(27, stream) + 'h4030, 'h3000);
    lines_before = lines_written;
    cmd(OP_ENABLE, stream);
    void'(push_desc(d, PARTIAL));
    while (lines_written < lines_before + 8) @(posedge core_clk);
    cmd(OP_ABORT, stream);
    wait_quiet(200);
    expect_status(stream, "after an abort with a held line in flight", STATE_IDLE, 0, 0, 0, -1, 0, 0, 0, 0);
  endtask

  // error responses a stream must not report: marked once the run has shown that none was sent
  function automatic int quiet_errors(int stream, int from);
    int count;
    count = 0;
    for (int i = from; i < err_log.size(); i++) begin
      if (err_log[i].stream == stream && !err_log[i].matched) begin
        err_log[i].matched = 1;
        count++;
      end
    end
    return count;
  endfunction

  // two write errors before the stop byte while the stream drains to its pause
  task automatic error_while_stopping(int stream);
    desc_t d;
    int mark;
    int errors_before;
    d = make_desc(stream, src_at(13, stream) + 'h100, dst_at(13, stream) + 'h100, 'h3000);
    set_fault(src_at(13, stream) + 'h1000, 0);
    wr_err_line[pa_of(d.dst_va + 'hE80) >> 6] = stream;
    wr_err_line[pa_of(d.dst_va + 'hEC0) >> 6] = stream;
    errors_before = err_log.size();
    mark = prq_log.size();
    wr_latency = 200;
    cmd(OP_ENABLE, stream);
    void'(push_desc(d, UNDEFINED));
    wait_prq(mark + 1);
    expect_prq(mark, KIND_FAULT, stream, 0, src_at(13, stream) + 'h1000, d.desc_id, 'hF00);
    wait_state(stream, STATE_STOPPING);
    wait_prq(mark + 2);
    wait_quiet(64);
    wr_latency = 30;
    if (prq_log.size() != mark + 2) mismatch($sformatf("stream %0d: %0d page requests after a fault and two write errors, expected 2", stream, prq_log.size() - mark));
    if (err_log.size() != errors_before + 2) mismatch($sformatf("stream %0d: %0d write errors given, expected 2", stream, err_log.size() - errors_before));
    if (quiet_errors(stream, errors_before) != 1) mismatch($sformatf("stream %0d: the second write error was reported", stream));
    expect_status(stream, "write error while stopping", STATE_ERROR, -1, -1, 1, KIND_WRITE_ERROR, 0, -1, -1);
    service_faults(mark);
    cmd(OP_ABORT, stream);
    wait_quiet(64);
    expect_status(stream, "aborted after an error while stopping", STATE_IDLE, 0, 0, 0, -1, 0, 0, 0, 0);
    cmd(OP_ENABLE, stream);
    void'(push_desc(make_desc(stream, src_at(14, stream) + 'h21, dst_at(14, stream) + 'h3, 'h5A0)));
    wait_streams_done('{stream});
    expect_settled(stream, "after an error while stopping");
  endtask

  // a write error that returns after ABORT took effect is not reported
  task automatic error_while_aborting(int stream);
    desc_t d;
    int mark;
    int errors_before;
    longint lines_before;
    d = make_desc(stream, src_at(13, stream) + 'h40, dst_at(13, stream) + 'h40, 'h2000);
    wr_err_line[pa_of(d.dst_va + 'h200) >> 6] = stream;
    errors_before = err_log.size();
    mark = prq_log.size();
    wr_latency = 250;
    lines_before = lines_written;
    cmd(OP_ENABLE, stream);
    void'(push_desc(d, UNDEFINED));
    while (lines_written < lines_before + 12) @(posedge core_clk);
    cmd(OP_ABORT, stream);
    expect_status(stream, "abort with writes outstanding", STATE_ABORTING, 0, 0, 0, -1, 0, 0, -1);
    wait_quiet(64);
    wr_latency = 30;
    if (err_log.size() != errors_before + 1) mismatch($sformatf("stream %0d: %0d write errors given, expected 1", stream, err_log.size() - errors_before));
    if (prq_log.size() != mark) mismatch($sformatf("stream %0d: a write error in ABORTING gave %0d page requests", stream, prq_log.size() - mark));
    void'(quiet_errors(stream, errors_before));
    expect_status(stream, "after an error while aborting", STATE_IDLE, 0, 0, 0, -1, 0, 0, 0, 0);
    cmd(OP_ENABLE, stream);
    void'(push_desc(make_desc(stream, src_at(14, stream) + 'h7, dst_at(14, stream) + 'h39, 'h333)));
    wait_streams_done('{stream});
    expect_settled(stream, "after an error while aborting");
  endtask

  // resets

  task automatic pulse_resets(bit core, bit fabric, real length_ns);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset_models();
    end
    if (fabric) fabric_rst_n = 1'b0;
    #(length_ns);
    if (core) core_rst_n = 1'b1;
    if (fabric) fabric_rst_n = 1'b1;
  endtask

  // traffic for the reset runs: long descriptors on four streams
  task automatic reset_traffic(int region);
    for (int s = 0; s < 4; s++) begin
      void'(push_desc(make_desc(s, src_at(region, s) + s * 'h11, dst_at(region, s) + 'h40 - s * 'h7, 'h4000 + s * 'h123)));
    end
  endtask

  task automatic test_resets();
    ahb_req first;
    desc_rec early;
    logic [31:0] value;
    int resp;
    // both from a random start, exactly the minimum length, with an access in the
    // first cycle after
    min_reset_ns = 16.0 * ((core_period > fabric_period) ? core_period : fabric_period);
    rd_latency = 40;
    wr_latency = 40;
    xlat_latency = 4;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    first = new();
    first.addr = REG_ID;
    first.at_release = 1;
    ahb_q.push_back(first);
    early = model.make(make_desc(0, src_at(15, 0) + 'h3, dst_at(15, 0) + 'h9, 'h200), DONE);
    fork
      u_desc.offer_at_release(early);
    join_none
    #(min_reset_ns);
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    while (!first.done) @(posedge fabric_clk);
    if (first.resp != RESP_OKAY || first.rdata != ID_VALUE) mismatch($sformatf("ID read in the first cycle after both resets: response %0d data 0x%08h", first.resp, first.rdata));
    reg_read(REG_CORE_STATUS, value);
    num_streams = int'(value[15:8]);
    if (num_streams < 16 || num_streams > 32) mismatch($sformatf("CORE_STATUS gives %0d streams", num_streams));
    wait_accepted(early);
    cmd(OP_ENABLE, 0);
    wait_streams_done('{0});

    // core reset alone in mid-traffic, with the fabric registers kept
    reg_write(REG_SCRATCH, 32'hA5A5_0001);
    for (int s = 0; s < 4; s++) cmd(OP_ENABLE, s);
    reset_traffic(16);
    wait_cycles(400);
    #0.2;
    reg_write(REG_STREAM_SEL, 3);
    first = new();
    first.write = 1;
    first.addr = REG_CMD;
    first.wdata = (4 << 8) | OP_ENABLE;
    early = model.make(make_desc(4, src_at(15, 4) + 'h21, dst_at(15, 4) + 'h2, 'h333), DONE);
    fork
      u_desc.offer_at_release(early);
    join_none
    fork
      begin
        @(posedge core_rst_n);
        ahb_transfer(first);
      end
    join_none
    pulse_resets(1, 0, min_reset_ns);
    while (!first.done) @(posedge fabric_clk);
    if (first.resp != RESP_OKAY) cmd_retry(OP_ENABLE, 4);
    expect_reg(REG_SCRATCH, 32'hA5A5_0001, "SCRATCH after a core reset");
    expect_reg(REG_STREAM_SEL, 3, "STREAM_SEL after a core reset");
    for (int s = 0; s < 4; s++) expect_status(s, "after a core reset", STATE_IDLE, 0, 0, 0, -1, 0, 0, 0);
    wait_accepted(early);
    wait_streams_done('{4});
    for (int s = 0; s < 4; s++) cmd(OP_ENABLE, s);
    reset_traffic(17);
    wait_streams_done('{0, 1, 2, 3});

    // fabric reset alone in mid-traffic, with the core running on
    reg_write(REG_SCRATCH, 32'h0BAD_CAFE);
    reg_write(REG_STREAM_SEL, 2);
    reset_traffic(18);
    wait_cycles(300);
    #0.2;
    first = new();
    first.write = 1;
    first.addr = REG_SCRATCH;
    first.wdata = 32'h1234_5678;
    first.at_release = 1;
    fabric_rst_n = 1'b0;
    ahb_q.push_back(first);
    #(min_reset_ns);
    fabric_rst_n = 1'b1;
    while (!first.done) @(posedge fabric_clk);
    if (first.resp != RESP_OKAY) mismatch($sformatf("SCRATCH write in the first cycle after a fabric reset: response %0d", first.resp));
    expect_reg(REG_SCRATCH, 32'h1234_5678, "SCRATCH written in the first cycle after a fabric reset");
    expect_reg(REG_STREAM_SEL, 0, "STREAM_SEL after a fabric reset");
    wait_streams_done('{0, 1, 2, 3});

    // another slave's wait states hold hready low across a fabric reset
    take_lock();
    while (u_ahb.state != u_ahb.IDLE || ahb_q.size() > 0) @(posedge fabric_clk);
    bus_stall = 1;
    repeat (3) @(posedge fabric_clk);
    #0.2;
    fabric_rst_n = 1'b0;
    #(min_reset_ns);
    fabric_rst_n = 1'b1;
    repeat (3) @(posedge fabric_clk);
    bus_stall = 0;
    ahb_lock = 0;
    expect_reg(REG_ID, ID_VALUE, "ID after a fabric reset under a stalled bus");
    expect_reg(REG_SCRATCH, 0, "SCRATCH after a fabric reset under a stalled bus");

    // core register access while the core is held in reset
    #0.2;
    core_rst_n = 1'b0;
    core_reset_models();
    wait_cycles(40);
    ahb_access(0, REG_STREAM_STATUS, 0, value, resp);
    if (resp != RESP_ERROR) mismatch($sformatf("STREAM_STATUS read in core reset: response %0d", resp));
    ahb_access(1, REG_CMD, OP_ENABLE, value, resp);
    if (resp != RESP_ERROR) mismatch($sformatf("CMD write in core reset: response %0d", resp));
    ahb_access(0, REG_CKPT_COUNT, 0, value, resp);
    if (resp != RESP_ERROR) mismatch($sformatf("CKPT_COUNT read in core reset: response %0d", resp));
    ahb_access(0, REG_CORE_STATUS, 0, value, resp);
    if (resp != RESP_ERROR) mismatch($sformatf("CORE_STATUS read in core reset: response %0d", resp));
    expect_reg(REG_ID, ID_VALUE, "ID in core reset");
    reg_write(REG_SCRATCH, 32'h5555_AAAA);
    expect_reg(REG_SCRATCH, 32'h5555_AAAA, "SCRATCH in core reset");
    #0.2;
    core_rst_n = 1'b1;
    wait_cycles(10);
    for (int s = 0; s < 4; s++) cmd_retry(OP_ENABLE, s);

    // both together in mid-traffic
    reset_traffic(19);
    wait_cycles(500);
    #0.2;
    first = new();
    first.addr = REG_CORE_STATUS;
    first.at_release = 1;
    early = model.make(make_desc(5, src_at(15, 5) + 'h2, dst_at(15, 5) + 'h3F, 'h180), DONE);
    fork
      u_desc.offer_at_release(early);
    join_none
    ahb_q.push_back(first);
    pulse_resets(1, 1, min_reset_ns);
    while (!first.done) @(posedge fabric_clk);
    if (!(first.resp == RESP_ERROR || (first.resp == RESP_OKAY && first.rdata[15:8] == num_streams))) begin
      mismatch($sformatf("CORE_STATUS read in the first cycle after both resets: response %0d data 0x%08h", first.resp, first.rdata));
    end
    expect_reg(REG_SCRATCH, 0, "SCRATCH after both resets");
    wait_accepted(early);
    cmd_retry(OP_ENABLE, 5);
    for (int s = 0; s < 4; s++) cmd(OP_ENABLE, s);
    reset_traffic(20);
    wait_streams_done('{0, 1, 2, 3, 5});
  endtask

  // reset at each cycle of one command and of one status read

  task automatic sweep_point(int variant, bit is_read, int offset, int point, output longint duration);
    ahb_req r;
    longint start;
    longint start_core;
    int stream;
    bit core;
    bit fabric;
    status_t s;
    logic [31:0] value;
    stream = 6 + (point % 8);
    core = (variant != 1);
    fabric = (variant != 0);
    take_lock();
    if (is_read) reg_write(REG_STREAM_SEL, 30 % num_streams);
    r = new();
    r.write = !is_read;
    r.addr = is_read ? REG_STREAM_STATUS : REG_CMD;
    r.wdata = (stream << 8) | OP_ABORT;
    ahb_q.push_back(r);
    while (u_ahb.current != r) @(posedge core_clk);
    start_core = cyc;
    if (offset < 0) begin
      while (!r.done) @(posedge core_clk);
      duration = cyc - start_core;
      ahb_lock = 0;
      return;
    end
    repeat (offset) @(posedge core_clk);
    #0.2;
    pulse_resets(core, fabric, min_reset_ns);
    start = fabric_cyc;
    while (!r.done) begin
      @(posedge fabric_clk);
      if (fabric_cyc - start > 200) begin
        mismatch($sformatf("sweep %0d/%0d/%0d: transfer did not end after the reset", variant, is_read, offset));
        break;
      end
    end
    if (r.resp == RESP_TIMEOUT) mismatch($sformatf("sweep %0d/%0d/%0d: transfer timed out", variant, is_read, offset));
    if (variant == 0 && r.resp == RESP_ABANDONED) mismatch("sweep: transfer abandoned without a fabric reset");
    ahb_lock = 0;
    // the stream named by the command, opened again, must run its descriptor
    cmd_retry(OP_ENABLE, stream);
    void'(push_desc(make_desc(stream, src_at(21, stream) + point * 'h200 + (point % 61),
                              dst_at(21, stream) + point * 'h200 + (point % 53), 'h90 + point % 64)));
    wait_streams_done('{stream});
    get_status(stream, s);
    if (!s.enabled || s.state == STATE_IDLE && s.queued != 0) mismatch($sformatf("sweep %0d/%0d/%0d: stream %0d %s", variant, is_read, offset, stream, status_text(s)));
    take_lock();
    reg_read(REG_CORE_STATUS, value);
    ahb_lock = 0;
    if (value[15:8] != num_streams) mismatch($sformatf("sweep %0d/%0d/%0d: CORE_STATUS 0x%08h", variant, is_read, offset, value));
    duration = 0;
  endtask

  task automatic test_reset_sweep();
    longint duration;
    longint unused;
    int point;
    startup();
    rd_latency = 4;
    wr_latency = 4;
    xlat_latency = 2;
    point = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int s = 6; s < 14; s++) cmd(OP_ENABLE, s);
      sweep_point(0, kind == 1, -1, 0, duration);
      $display("sweep: %s takes %0d core cycles", kind ? "status read" : "command", duration);
      for (int variant = 0; variant < 3; variant++) begin
        for (int offset = 0; offset <= duration + 1; offset++) begin
          sweep_point(variant, kind == 1, offset, point, unused);
          point++;
        end
      end
    end
    $display("sweep: %0d reset points", point);
    review_reset_sweep();
  endtask

  // control registers

  task automatic test_registers();
    logic [31:0] value;
    ahb_req r;
    status_t s;
    desc_rec held[$];
    desc_rec blocked;
    desc_rec behind;
    desc_rec third;
    desc_t big;
    startup();
    rd_latency = 20;
    wr_latency = 20;
    xlat_latency = 4;

    // identity, scratch, selection, unmapped offsets
    expect_reg(REG_SCRATCH, 0, "SCRATCH after reset");
    expect_reg(REG_STREAM_SEL, 0, "STREAM_SEL after reset");
    reg_write(REG_ID, 32'hFFFF_FFFF);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    for (int i = 0; i < 32; i++) begin
      reg_write(REG_SCRATCH, 32'h1 << i);
      expect_reg(REG_SCRATCH, 32'h1 << i, "SCRATCH walking one");
    end
    reg_write(REG_SCRATCH, 32'hFFFF_FFFF);
    expect_reg(REG_SCRATCH, 32'hFFFF_FFFF, "SCRATCH all ones");
    expect_reg(32'h0000_0108, 32'hFFFF_FFFF, "SCRATCH through haddr 0x108");
    r = new();
    r.write = 1;
    r.addr = REG_SCRATCH;
    r.wdata = 32'h1122_3344;
    r.size = 3'd0;
    ahb_transfer(r);
    expect_reg(REG_SCRATCH, 32'h1122_3344, "SCRATCH after a byte-sized write");
    for (int i = 0; i < 6; i++) begin
      logic [7:0] offsets[6] = '{8'h0C, 8'h28, 8'h2C, 8'h40, 8'h80, 8'hFC};
      reg_write(offsets[i], 32'hDEAD_BEEF);
      expect_reg(offsets[i], 0, $sformatf("unmapped 0x%02h", offsets[i]));
    end
    expect_reg(REG_SCRATCH, 32'h1122_3344, "SCRATCH after unmapped writes");
    expect_reg(REG_CMD, 0, "CMD reads as zero");
    r = new();
    r.addr = REG_ID;
    r.ghost = 1;
    r.wdata = 32'h7777_7777;
    ahb_transfer(r);
    if (r.rdata != ID_VALUE) mismatch("ID read after an address phase with hready low");
    expect_reg(REG_SCRATCH, 32'h1122_3344, "SCRATCH after an address phase with hready low");
    for (int i = 0; i < num_streams; i += 7) begin
      reg_write(REG_STREAM_SEL, i);
      expect_reg(REG_STREAM_SEL, i, "STREAM_SEL");
    end
    reg_read(REG_CORE_STATUS, value);
    if (value[0] || value[1] || value[15:8] != num_streams) mismatch($sformatf("CORE_STATUS 0x%08h", value));
    for (int i = 0; i < num_streams; i++) expect_status(i, "after reset", STATE_IDLE, 0, 0, 0, 0, 0, 0, 0);

    // ENABLE, DISABLE and a full queue holding the link
    cmd(OP_ENABLE, 1);
    expect_status(1, "enabled", -1, 0, 1, 0, 0, 0, 0, 0);
    cmd(OP_DISABLE, 1);
    expect_status(1, "disabled", -1, 0, 0, 0, 0, 0, 0, 0);

    // commands naming an absent stream, and op codes outside the map
    if (num_streams < 32) begin
      cmd(OP_ENABLE, num_streams + 1);
      expect_status(1, "after ENABLE of an absent stream", -1, 0, 0, 0, 0, 0, 0, 0);
      cmd(OP_ENABLE, 31);
      expect_status(31 % num_streams, "after ENABLE of stream 31", -1, 0, 0, 0, 0, 0, 0, 0);
    end
    cmd(0, 1);
    cmd(6, 1);
    cmd(7, 1);

    // status and checkpoint reads of an absent stream end normally
    reg_write(REG_STREAM_SEL, 32'hFFFF_FFFF);
    reg_read(REG_STREAM_SEL, value);
    if (value[4:0] != 5'h1F) mismatch($sformatf("STREAM_SEL reads 0x%08h after writing all ones", value));
    if (num_streams < 32) begin
      reg_read(REG_STREAM_STATUS, value);
      reg_read(REG_CKPT_COUNT, value);
      reg_read(REG_CKPT_DPTR, value);
      reg_read(REG_CKPT_POFF, value);
    end
    reg_read(REG_CORE_STATUS, value);
    if (value[15:8] != num_streams) mismatch($sformatf("CORE_STATUS 0x%08h with an absent stream selected", value));
    for (int i = 0; i < 4; i++) held.push_back(push_desc(make_desc(2, src_at(22, 2) + i * 'h400 + i, dst_at(22, 2) + i * 'h400 + 3 * i, 'h100 + i)));
    blocked = push_desc(make_desc(2, src_at(22, 2) + 'h2000, dst_at(22, 2) + 'h2000, 'h80));
    behind = push_desc(make_desc(3, src_at(22, 3) + 'h1, dst_at(22, 3) + 'h2, 'h99));
    third = push_desc(make_desc(3, src_at(22, 3) + 'h1001, dst_at(22, 3) + 'h1002, 'h77));
    cmd(OP_ENABLE, 3);
    wait_accepted(held[3]);
    wait_cycles(300);
    // the intake's skid buffer may take the fifth descriptor and the one behind it, but no more
    if (third.accepted) mismatch("a third descriptor behind a full stream was taken");
    if (!desc_valid || desc_ready) mismatch("link not held by the full stream");
    expect_unwritten(behind.d, 0, behind.d.length, "behind a full stream on the link");
    expect_status(2, "four queued while disabled", STATE_IDLE, 4, 0, 0, 0, 0, 0, 0, held[0].d.desc_id);
    if (num_streams < 32) begin
      cmd(OP_ABORT, num_streams + 2);
      cmd(OP_FLUSH, num_streams + 2);
      expect_status(2, "after ABORT of an absent stream", STATE_IDLE, 4, 0, 0, 0, 0, 0, 0, held[0].d.desc_id);
    end
    foreach (held[i]) expect_unwritten(held[i].d, 0, held[i].d.length, "queued while disabled");
    cmd(OP_ENABLE, 2);
    wait_streams_done('{2, 3});
    expect_settled(2, "after enable");

    // DISABLE stops a stream between chunks, ENABLE resumes it
    r_gap = 2;
    big = make_desc(4, src_at(22, 4) + 'h10, dst_at(22, 4) + 'h20, 'h8000);
    cmd(OP_ENABLE, 4);
    void'(push_desc(big));
    wait_cycles(400);
    cmd(OP_DISABLE, 4);
    wait_quiet(100);
    get_status(4, s);
    if (s.enabled || s.queued != 1) mismatch($sformatf("disabled mid-descriptor: %s", status_text(s)));
    expect_unwritten(big, 'h7000, 'h8000, "last page after disable");
    r_gap = 1;
    cmd(OP_ENABLE, 4);
    wait_streams_done('{4});
    expect_settled(4, "after disable and enable");

    // FLUSH and RESUME on a stream with nothing held or stopped
    cmd(OP_FLUSH, 4);
    cmd(OP_RESUME, 4);
    expect_settled(4, "after flush and resume on a quiet stream");

    // a zero-length descriptor completes at once
    void'(push_desc(make_desc(4, src_at(22, 4) + 'h9000, dst_at(22, 4) + 'h9000, 0)));
    void'(push_desc(make_desc(4, src_at(22, 4) + 'hA000, dst_at(22, 4) + 'hA001, 'h41)));
    wait_streams_done('{4});

    zero_head_disabled(5);
    enable_while_aborting(6);
    head_tags();
    write_tracking();
    deep_write_tracking(9, 31);

    // a descriptor for a stream number that is not built
    if (num_streams < 32) begin
      void'(push_desc(make_desc(31, src_at(22, 31), dst_at(22, 31), 'h100), DROPPED));
      void'(push_desc(make_desc(4, src_at(22, 4) + 'hB000, dst_at(22, 4) + 'hB000, 'h100)));
      wait_streams_done('{4});
      reg_read(REG_CORE_STATUS, value);
      if (!value[1]) mismatch("bad_desc not set by a descriptor for an absent stream");
      reg_read(REG_CORE_STATUS, value);
      if (!value[1]) mismatch("bad_desc not sticky");
    end else begin
      $display("note: NUM_STREAMS is 32, so no descriptor can name an absent stream");
    end
  endtask

  // a descriptor that finishes while its stream is disabled: the next head, of length zero, shows its tag
  task automatic zero_head_disabled(int stream);
    desc_t first;
    desc_t zero;
    desc_t last;
    desc_rec r;
    first = make_desc(stream, src_at(24, stream) + 'h19, dst_at(24, stream) + 'h47, 'h300);
    zero = make_desc(stream, src_at(24, stream) + 'h1000, dst_at(24, stream) + 'h1000, 0);
    last = make_desc(stream, src_at(24, stream) + 'h2005, dst_at(24, stream) + 'h2011, 'h123);
    delay_xlat(first.src_va, 0, 300);
    r = push_desc(first);
    void'(push_desc(zero));
    void'(push_desc(last));
    wait_accepted(r);
    cmd(OP_ENABLE, stream);
    wait_cycles(40);
    cmd(OP_DISABLE, stream);
    expect_status(stream, "disabled with a chunk in translation", -1, 3, 0, 0, 0, 0, 0, -1, first.desc_id);
    wait_quiet(64);
    expect_written(first, 0, first.length, "descriptor issued before DISABLE");
    expect_status(stream, "zero-length head while disabled", -1, 2, 0, 0, 0, 0, 0, 0, zero.desc_id);
    xlat_extra.delete();
    cmd(OP_ENABLE, stream);
    wait_streams_done('{stream});
    expect_settled(stream, "after a zero-length head");
  endtask

  // one-line writes of sixteen streams in turn, each its own run of the write tracking, read back
  // as busy while their responses are due; the order turns by one stream every second batch, so
  // that over 32 batches every stream holds every tracking place
  task automatic write_tracking();
    int count;
    int stream;
    longint lines_before;
    longint start;
    status_t st;
    count = (num_streams < 16) ? num_streams : 16;
    rd_latency = 4;
    xlat_latency = 2;
    wr_latency = 1200;
    for (int s = 0; s < count; s++) cmd(OP_ENABLE, s);
    for (int batch = 0; batch < 32; batch++) begin
      for (int p = 0; p < count; p++) begin
        stream = (p + batch / 2) % count;
        lines_before = lines_written;
        void'(push_desc(make_desc(stream, src_at(30, stream) + batch * 'h100 + p, dst_at(30, stream) + batch * 'h40, 'h40)));
        start = cyc;
        while (lines_written == lines_before && cyc - start < 3000) @(posedge core_clk);
      end
      for (int p = 0; p < count; p++) begin
        stream = (p + batch / 2) % count;
        get_status(stream, st);
        if (!st.busy) mismatch($sformatf("write tracking batch %0d: stream %0d reads idle with a write response due", batch, stream));
      end
    end
    wait_quiet(64, 40000);
    rd_latency = 20;
    xlat_latency = 4;
    wr_latency = 20;
  endtask

  // one descriptor waits on every disabled stream while stream 0 fetches its own
  task automatic head_tags();
    desc_t waiting[32];
    int others[$];
    for (int s = 0; s < num_streams; s++) cmd(OP_DISABLE, s);
    for (int s = 1; s < num_streams; s++) begin
      waiting[s] = make_desc(s, src_at(28, s) + s, dst_at(28, s) + 3 * s, 'h80 + s);
      void'(push_desc(waiting[s]));
    end
    for (int k = 0; k < 6; k++) begin
      void'(push_desc(make_desc(0, src_at(28, 0) + k * 'h400 + k, dst_at(28, 0) + k * 'h400 + 2 * k, 'h90 + k)));
    end
    cmd(OP_ENABLE, 0);
    wait_streams_done('{0});
    for (int s = 1; s < num_streams; s++) begin
      expect_status(s, "waiting while stream 0 runs", -1, 1, 0, 0, -1, 0, 0, 0, waiting[s].desc_id);
    end
    for (int s = 1; s < num_streams; s++) begin
      cmd(OP_ENABLE, s);
      others.push_back(s);
    end
    wait_streams_done(others);
  endtask

  // ENABLE while the stream drains an ABORT, then a descriptor accepted after it
  task automatic enable_while_aborting(int stream);
    desc_t d;
    desc_rec r;
    longint lines_before;
    d = make_desc(stream, src_at(24, stream) + 'h4008, dst_at(24, stream) + 'h4030, 'hF00);
    lines_before = lines_written;
    cmd(OP_ENABLE, stream);
    void'(push_desc(d, PARTIAL));
    while (lines_written < lines_before + 8) @(posedge core_clk);
    w_block = 1;
    cmd(OP_ABORT, stream);
    cmd(OP_ENABLE, stream);
    expect_status(stream, "enabled while aborting", STATE_ABORTING, 0, 1, 0, 0, 0, 0, 1);
    r = push_desc(make_desc(stream, src_at(24, stream) + 'h8001, dst_at(24, stream) + 'h8002, 'h2C0));
    wait_accepted(r);
    wait_cycles(100);
    w_block = 0;
    wait_streams_done('{stream});
    expect_settled(stream, "after ENABLE while aborting");
  endtask

  // random DISABLE and ENABLE pairs and FLUSH commands while traffic runs
  bit chaos_on;
  bit chaos_busy;

  task automatic chaos(int streams[$]);
    int pick;
    chaos_busy = 1;
    while (chaos_on) begin
      wait_cycles(100 + ($urandom % 400));
      pick = streams[$urandom % streams.size()];
      if ($urandom % 3 == 0) begin
        cmd(OP_FLUSH, pick);
      end else begin
        cmd(OP_DISABLE, pick);
        wait_cycles(20 + ($urandom % 300));
        cmd(OP_ENABLE, pick);
      end
    end
    chaos_busy = 0;
  endtask

  // random traffic, peers and faults, with firmware serving page requests

  task automatic test_mixed();
    int seed;
    int streams[$];
    int count;
    longint unsigned at[32];
    longint unsigned src_next[32];
    bit chain;
    int length;
    bit firmware_stop;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    startup();
    rd_latency = 20 + ($urandom % 60);
    wr_latency = 20 + ($urandom % 60);
    xlat_latency = 2 + ($urandom % 10);
    rd_jitter = $urandom % 20;
    wr_jitter = $urandom % 20;
    xlat_jitter = $urandom % 12;
    ar_ready_pct = 60 + ($urandom % 41);
    aw_ready_pct = 60 + ($urandom % 41);
    w_ready_pct = 60 + ($urandom % 41);
    xlat_ready_pct = 60 + ($urandom % 41);
    prq_ready_pct = 30 + ($urandom % 71);
    for (int s = 0; s < 8; s++) begin
      streams.push_back(s * 3 % num_streams);
    end
    foreach (streams[i]) begin
      cmd(OP_ENABLE, streams[i]);
      at[i] = dst_at(23, streams[i]) + ($urandom % 4096);
      src_next[i] = src_at(23, streams[i]) + ($urandom % 4096);
    end
    fork
      firmware();
    join_none
    chaos_on = 1;
    chaos_busy = 1;
    fork
      chaos(streams);
    join_none
    count = 0;
    for (int k = 0; k < 12; k++) begin
      foreach (streams[i]) begin
        desc_t d;
        case ($urandom % 8)
          0, 1: length = 1 + ($urandom % 64);
          2: length = 8000 + ($urandom % 9000);
          3: length = ($urandom % 4 == 0) ? 0 : 64 * (1 + ($urandom % 8));
          default: length = 1 + ($urandom % 6000);
        endcase
        chain = (k < 11) && (length > 0) && ($urandom % 2);
        d = make_desc(streams[i], src_next[i], at[i], length, chain);
        if (length > 0 && $urandom % 6 == 0) set_fault(d.src_va + ($urandom % length), 0);
        if (length > 0 && $urandom % 6 == 0) set_fault(d.dst_va + ($urandom % length), 1);
        void'(push_desc(d));
        src_next[i] += length + ($urandom % 3 == 0 ? $urandom % 300 : 0);
        at[i] += length;
        if (!chain && $urandom % 2) at[i] += $urandom % 200;
        count++;
      end
    end
    wait_link_empty();
    chaos_on = 0;
    while (chaos_busy) wait_cycles(10);
    wait_streams_done(streams);
    disable fork;
    $display("mixed: seed %0d, %0d descriptors", seed, count);
    foreach (streams[i]) expect_settled(streams[i], "mixed end");
  endtask
