  // writes and read beats seen at the ports, kept while port_log_on is set

  typedef struct {
    longint unsigned line;
    logic [63:0] strb;
    longint cycle;
  } port_write_t;

  typedef struct {
    longint unsigned line;
    int beats;
    longint cycle;
  } port_read_t;

  typedef port_write_t port_write_q_t[$];

  bit port_log_on;
  port_write_t port_writes[$];
  port_read_t port_reads[$];
  longint port_last_beat[longint unsigned];
  longint unsigned port_aw_lines[$];
  port_write_t port_w_beats[$];
  port_read_t port_bursts[$];
  int port_beat;

  initial port_log_on = 0;

  always @(posedge core_clk or negedge core_rst_n) begin
    port_write_t w;
    if (!core_rst_n) begin
      port_aw_lines.delete();
      port_w_beats.delete();
      port_bursts.delete();
      port_beat = 0;
    end else begin
      if (axi_awvalid && axi_awready) port_aw_lines.push_back(longint'(axi_awaddr) >> 6);
      if (axi_wvalid && axi_wready) port_w_beats.push_back('{line: 0, strb: axi_wstrb, cycle: cyc});
      while (port_aw_lines.size() > 0 && port_w_beats.size() > 0) begin
        w = port_w_beats.pop_front();
        w.line = port_aw_lines.pop_front();
        if (port_log_on) port_writes.push_back(w);
      end
      if (axi_arvalid && axi_arready) begin
        port_bursts.push_back('{line: longint'(axi_araddr) >> 6, beats: int'(axi_arlen) + 1, cycle: cyc});
        if (port_log_on) port_reads.push_back(port_bursts[$]);
      end
      if (axi_rvalid && axi_rready && port_bursts.size() > 0) begin
        if (port_log_on) port_last_beat[port_bursts[0].line + port_beat] = cyc;
        port_beat++;
        if (port_beat == port_bursts[0].beats) begin
          void'(port_bursts.pop_front());
          port_beat = 0;
        end
      end
    end
  end

  function automatic longint unsigned line_of(longint unsigned va);
    return pa_of(va) >> 6;
  endfunction

  function automatic logic [63:0] byte_mask(int first, int last);
    logic [63:0] mask;
    mask = '0;
    for (int j = first; j <= last; j++) mask[j] = 1'b1;
    return mask;
  endfunction

  function automatic port_write_q_t writes_since(int from, longint unsigned line);
    port_write_q_t found;
    for (int i = from; i < port_writes.size(); i++) begin
      if (port_writes[i].line == line) found.push_back(port_writes[i]);
    end
    return found;
  endfunction

  function automatic string strobes_text(port_write_q_t writes);
    string text;
    text = "";
    foreach (writes[i]) text = {text, $sformatf(" %016h", writes[i].strb)};
    return (writes.size() == 0) ? " none" : text;
  endfunction

  // translation requests held in the translation model until released

  localparam longint HOLD_DUE = 64'h3FFF_FFFF_FFFF_FFFF;

  bit hold_armed[longint unsigned];
  int hold_tag[longint unsigned];

  always @(negedge core_clk) begin
    longint unsigned key;
    if (hold_armed.size() > 0) begin
      foreach (u_xlat.pending[i]) begin
        key = page_key(u_xlat.pending[i].vpn, u_xlat.pending[i].write);
        if (hold_armed.exists(key) && u_xlat.pending[i].due != HOLD_DUE) begin
          u_xlat.pending[i].due = HOLD_DUE;
          hold_tag[key] = int'(u_xlat.pending[i].tag);
          hold_armed.delete(key);
        end
      end
    end
  end

  function automatic void hold_xlat(longint unsigned va, bit write);
    hold_armed[page_key(va >> 12, write)] = 1;
  endfunction

  task automatic wait_held(longint unsigned va, bit write, string what);
    longint start;
    start = cyc;
    while (!hold_tag.exists(page_key(va >> 12, write))) begin
      @(posedge core_clk);
      if (cyc - start > 2000) begin
        mismatch($sformatf("%s: no translation request for page 0x%0h write %0d", what, va, write));
        return;
      end
    end
  endtask

  // the response is sent as the next one, with the fault bit as given
  task automatic release_xlat(longint unsigned va, bit write, bit fault, string what);
    longint unsigned key;
    longint start;
    int tag;
    key = page_key(va >> 12, write);
    if (!hold_tag.exists(key)) begin
      mismatch($sformatf("%s: no held translation of page 0x%0h write %0d", what, va, write));
      return;
    end
    tag = hold_tag[key];
    hold_tag.delete(key);
    if (fault) fault_page[key] = 1;
    @(negedge core_clk);
    foreach (u_xlat.pending[i]) begin
      if (int'(u_xlat.pending[i].tag) == tag && u_xlat.pending[i].due == HOLD_DUE) u_xlat.pending[i].due = cyc;
    end
    start = cyc;
    while (u_xlat.tag_open[tag]) begin
      @(posedge core_clk);
      if (cyc - start > 200) begin
        mismatch($sformatf("%s: held response of tag %0d not taken", what, tag));
        break;
      end
    end
    if (fault) fault_page.delete(key);
  endtask

  // a fault that must raise no page request is marked so that later requests match their own
  function automatic void quiet_fault(longint unsigned va, bit write);
    for (int i = fault_log.size() - 1; i >= 0; i--) begin
      if (!fault_log[i].matched && fault_log[i].vpn == (va >> 12) && fault_log[i].write == write) begin
        fault_log[i].matched = 1;
        return;
      end
    end
  endfunction

  task automatic poll_state(int stream, int state, int limit, output status_t s, output bit reached);
    longint start;
    start = cyc;
    reached = 0;
    forever begin
      get_status(stream, s);
      if (s.state == state) begin
        reached = 1;
        break;
      end
      if (cyc - start > limit) break;
    end
  endtask

  task automatic wait_until_translations(int count, string what);
    longint start;
    start = cyc;
    while (xlat_open < count) begin
      @(posedge core_clk);
      if (cyc - start > 1000) begin
        mismatch($sformatf("%s: %0d translations open, %0d expected", what, xlat_open, count));
        return;
      end
    end
  endtask

  // resume waiting on its own tail

  // the stop byte is 4096 and bytes 4064 to 4095 leave half of line 0x9000 held
  task automatic resume_own_tail(int stream);
    desc_t d;
    desc_rec r;
    int mark;
    int first;
    status_t s;
    bit reached;
    longint unsigned line;
    port_write_q_t writes;
    d = make_desc(stream, 64'h1000, 64'h8020, 'h2000);
    line = line_of(64'h9000);
    set_fault(64'h2000, 0);
    mark = prq_log.size();
    first = port_writes.size();
    cmd(OP_ENABLE, stream);
    r = push_desc(d);
    wait_prq(mark + 1, 4000);
    expect_prq(mark, KIND_FAULT, stream, 0, 64'h2000, d.desc_id, 'h1000);
    poll_state(stream, STATE_PAUSED, 4000, s, reached);
    writes = writes_since(first, line);
    if (!reached) begin
      mismatch($sformatf("own tail: stream %0d did not pause: %s", stream, status_text(s)));
    end else if (writes.size() != 1 || writes[0].strb != 64'h0000_0000_FFFF_FFFF) begin
      mismatch($sformatf("own tail: line 0x9000 written with strobes%s when PAUSED was read", strobes_text(writes)));
    end
    if (reached && wr_open != 0) mismatch($sformatf("own tail: PAUSED read with %0d writes open", wr_open));
    check_ckpt(stream, r, 'h1000, 1, 0);
    expect_written(d, 0, 'h1000, "own tail, before the stop byte");
    expect_unwritten(d, 'h1000, 'h2000, "own tail, after the stop byte");
    service_faults(mark);
    cmd(OP_RESUME, stream);
    wait_streams_done('{stream}, 8000);
    expect_settled(stream, "own tail, resumed");
    writes = writes_since(first, line);
    if (writes.size() != 2 || writes[1].strb != 64'hFFFF_FFFF_0000_0000) begin
      mismatch($sformatf("own tail: line 0x9000 written with strobes%s in all", strobes_text(writes)));
    end
    if (prq_log.size() != mark + 1) mismatch($sformatf("own tail: %0d page requests, expected 1", prq_log.size() - mark));
  endtask

  // early resume

  // fault on the destination page ahead while chunk 0 is read at a third of line rate, and
  // RESUME written at once or a little later, up to past the pause
  task automatic resume_before_pause(int stream, int region);
    int delays[13] = '{0, 12, 24, 36, 48, 64, 80, 96, 112, 128, 150, 175, 200};
    int pending;
    desc_t d;
    desc_rec r;
    int mark;
    status_t s;
    longint unsigned page;
    pending = 0;
    cmd(OP_ENABLE, stream);
    foreach (delays[i]) begin
      d = make_desc(stream, src_at(region, stream) + i * 'h4000 + 'h20, dst_at(region, stream) + i * 'h4000 + 'h840,
                    'h1000);
      page = (d.dst_va + 'h7C0) & ~64'hFFF;
      set_fault(page, 1);
      mark = prq_log.size();
      r_gap = 3;
      r = push_desc(d);
      wait_prq(mark + 1, 3000);
      expect_prq(mark, KIND_FAULT, stream, 1, page, d.desc_id, 'h7C0);
      service_faults(mark);
      wait_cycles(delays[i]);
      cmd(OP_RESUME, stream);
      get_status(stream, s);
      if (s.stop_set && !s.resume_pending) begin
        mismatch($sformatf("early resume, %0d cycles after the page request: RESUME not held, %s", delays[i], status_text(s)));
      end
      if (s.resume_pending) pending++;
      wait_streams_done('{stream}, 6000);
      r_gap = 1;
      expect_settled(stream, $sformatf("early resume, %0d cycles", delays[i]));
      expect_written(d, 0, d.length, $sformatf("early resume, %0d cycles", delays[i]));
      check_ckpt(stream, r, 'h7C0, 0, 1);
      if (prq_log.size() != mark + 1) mismatch($sformatf("early resume: %0d page requests, expected 1", prq_log.size() - mark));
    end
    $display("early resume: %0d of %0d RESUME writes found pending", pending, $size(delays));
    if (pending == 0) mismatch("early resume: no RESUME arrived before the pause");
  endtask

  // dropped chunk

  // chunk 0's source faults at once and its destination response is held; it returns with a
  // fault once the stream reads PAUSED, or once chunk 0 has issued again after RESUME
  task automatic late_fault_dropped(int region, bit after_resume);
    desc_t d;
    desc_rec r;
    int mark;
    int reads;
    bit issued;
    status_t s;
    bit reached;
    longint start;
    longint unsigned src_page;
    string what;
    what = after_resume ? "dropped chunk, fault after reissue" : "dropped chunk, fault while paused";
    d = make_desc(0, src_at(region, 0) + 'h800, dst_at(region, 0), PAGE);
    src_page = d.src_va & ~64'hFFF;
    set_fault(src_page, 0);
    hold_xlat(d.dst_va, 1);
    mark = prq_log.size();
    cmd(OP_ENABLE, 0);
    r = push_desc(d);
    wait_prq(mark + 1, 3000);
    expect_prq(mark, KIND_FAULT, 0, 0, src_page, d.desc_id, 0);
    poll_state(0, STATE_PAUSED, 3000, s, reached);
    if (!reached) mismatch($sformatf("%s: stream 0 not paused with the dropped chunk's response held: %s", what, status_text(s)));
    if (!after_resume) begin
      release_xlat(d.dst_va, 1, 1, what);
      wait_cycles(200);
      expect_status(0, what, STATE_PAUSED, 1, 1, 0, -1, 0, 1, 0, d.desc_id);
      check_ckpt(0, r, 0, 1, 0);
      if (prq_log.size() != mark + 1) mismatch($sformatf("%s: %0d page requests, expected 1", what, prq_log.size() - mark));
      quiet_fault(d.dst_va, 1);
      service_faults(mark);
      cmd(OP_RESUME, 0);
    end else begin
      service_faults(mark);
      reads = port_reads.size();
      cmd(OP_RESUME, 0);
      start = cyc;
      issued = 0;
      while (!issued && cyc - start < 3000) begin
        @(posedge core_clk);
        for (int i = reads; i < port_reads.size(); i++) if (port_reads[i].line == line_of(d.src_va)) issued = 1;
      end
      if (!issued) mismatch($sformatf("%s: chunk 0 not read again while the old response was held", what));
      wait_until_translations(1, what);
      start = cyc;
      while (xlat_open > 1 && cyc - start < 500) @(posedge core_clk);
      release_xlat(d.dst_va, 1, 1, what);
      wait_cycles(10);
      get_status(0, s);
      if (s.stop_set || s.state == STATE_STOPPING || s.state == STATE_PAUSED) begin
        mismatch($sformatf("%s: stream 0 stopped by the late fault: %s", what, status_text(s)));
      end
      quiet_fault(d.dst_va, 1);
    end
    wait_streams_done('{0}, 6000);
    expect_settled(0, what);
    if (prq_log.size() != mark + 1) mismatch($sformatf("%s: %0d page requests, expected 1", what, prq_log.size() - mark));
  endtask

  // pause before the later chunks are dropped

  // stream 1's chunk stays the oldest entry while stream 0's chunk 0 faults and chunk 1 is translated
  task automatic pause_behind_older(int region);
    desc_t d0;
    desc_t d1;
    int mark;
    int first;
    status_t s;
    bit reached;
    port_write_q_t writes;
    int last_low;
    int first_high;
    int index;
    d0 = make_desc(0, src_at(region, 0) + 'h800, dst_at(region, 0), PAGE);
    d1 = make_desc(1, src_at(region, 1), dst_at(region, 1), 'h400);
    delay_xlat(d1.src_va, 0, 200);
    delay_xlat(d1.dst_va, 1, 200);
    set_fault(d0.src_va, 0);
    mark = prq_log.size();
    first = port_writes.size();
    cmd(OP_ENABLE, 1);
    void'(push_desc(d1));
    wait_until_translations(2, "older chunk");
    cmd(OP_ENABLE, 0);
    void'(push_desc(d0));
    wait_prq(mark + 1, 3000);
    expect_prq(mark, KIND_FAULT, 0, 0, d0.src_va & ~64'hFFF, d0.desc_id, 0);
    poll_state(0, STATE_PAUSED, 3000, s, reached);
    if (!reached) mismatch($sformatf("older chunk: stream 0 did not pause: %s", status_text(s)));
    service_faults(mark);
    cmd(OP_RESUME, 0);
    wait_streams_done('{0, 1}, 6000);
    xlat_extra.delete(page_key(d1.src_va >> 12, 0));
    xlat_extra.delete(page_key(d1.dst_va >> 12, 1));
    last_low = -1;
    first_high = port_writes.size();
    for (int k = 0; k < PAGE / LINE; k++) begin
      writes.delete();
      index = -1;
      for (int i = first; i < port_writes.size(); i++) begin
        if (port_writes[i].line == line_of(d0.dst_va + k * LINE)) begin
          writes.push_back(port_writes[i]);
          index = i;
        end
      end
      if (writes.size() != 1) mismatch($sformatf("older chunk: stream 0 line %0d written %0d times", k, writes.size()));
      if (k < 32 && index > last_low) last_low = index;
      if (k >= 32 && index >= 0 && index < first_high) first_high = index;
    end
    if (first_high < last_low) mismatch("older chunk: stream 0 wrote a line at byte 2048 or above before its lines below");
  endtask

  // abort before the chunks are dropped

  // A's translations return after ABORT took effect and B was accepted and enabled
  task automatic abort_before_drop(int region);
    desc_t a;
    desc_t b;
    desc_t older;
    desc_rec rb;
    int mark;
    status_t s;
    bit reached;
    a = make_desc(0, src_at(region, 0), 64'h30_0000_0000, PAGE);
    b = make_desc(0, src_at(region, 0) + 'h1_0000, 64'h40_0000_0000, PAGE);
    older = make_desc(1, src_at(region, 1), dst_at(region, 1), 'h400);
    delay_xlat(older.src_va, 0, 200);
    delay_xlat(older.dst_va, 1, 200);
    hold_xlat(a.src_va, 0);
    hold_xlat(a.dst_va, 1);
    mark = prq_log.size();
    cmd(OP_ENABLE, 1);
    void'(push_desc(older));
    wait_until_translations(2, "abort before drop");
    cmd(OP_ENABLE, 0);
    void'(push_desc(a, PARTIAL));
    wait_held(a.src_va, 0, "abort before drop");
    wait_held(a.dst_va, 1, "abort before drop");
    cmd(OP_ABORT, 0);
    poll_state(0, STATE_IDLE, 3000, s, reached);
    if (!reached) mismatch($sformatf("abort before drop: stream 0 not IDLE: %s", status_text(s)));
    rb = push_desc(b);
    wait_accepted(rb, 2000);
    cmd(OP_ENABLE, 0);
    release_xlat(a.src_va, 0, 1, "abort before drop");
    release_xlat(a.dst_va, 1, 0, "abort before drop");
    wait_streams_done('{0, 1}, 6000);
    xlat_extra.delete(page_key(older.src_va >> 12, 0));
    xlat_extra.delete(page_key(older.dst_va >> 12, 1));
    if (prq_log.size() != mark) mismatch($sformatf("abort before drop: %0d page requests, expected none", prq_log.size() - mark));
    quiet_fault(a.src_va, 0);
    expect_unwritten(a, 0, PAGE, "abort before drop, aborted descriptor");
    expect_written(b, 0, PAGE, "abort before drop, next descriptor");
    expect_settled(0, "abort before drop");
  endtask

  task automatic review_faults();
    port_log_on = 1;
    resume_own_tail(11);
    resume_before_pause(12, 40);
    late_fault_dropped(0, 0);
    late_fault_dropped(41, 1);
    pause_behind_older(42);
    abort_before_drop(43);
    port_log_on = 0;
  endtask

  // age of a partial line

  // a full line that goes to the candidate queue, then 8 bytes of it, W held
  task automatic partial_after_full(int stream, int region);
    longint unsigned base;
    desc_t full;
    desc_t part;
    int first;
    port_write_q_t writes;
    base = dst_at(region, stream) + 'h7_0000;
    full = make_desc(stream, src_at(region, stream) + 'h13, base, 72);
    part = make_desc(stream, src_at(region, stream) + 'h401, base + 8, 8);
    first = port_writes.size();
    cmd(OP_ENABLE, stream);
    w_block = 1;
    void'(push_desc(full));
    void'(push_desc(part));
    wait_cycles(150);
    w_block = 0;
    wait_streams_done('{stream}, 4000);
    expect_written(part, 0, 8, "partial after full");
    writes = writes_since(first, line_of(base));
    if (writes.size() != 2 || writes[0].strb != '1 || writes[1].strb != 64'hFF00) begin
      mismatch($sformatf("partial after full: line written with strobes%s", strobes_text(writes)));
    end
  endtask

  // byte 0 of a line, all of it from another stream, then byte 1, W held
  task automatic partial_around_full(int a, int b, int region);
    longint unsigned base;
    desc_t first;
    desc_t full;
    desc_t second;
    base = dst_at(region, a) + 'h7_1000;
    first = make_desc(a, src_at(region, a) + 'h21, base, 1);
    full = make_desc(b, src_at(region, b) + 'h5, base, 72);
    second = make_desc(a, src_at(region, a) + 'h433, base + 1, 1);
    cmd(OP_ENABLE, a);
    cmd(OP_ENABLE, b);
    w_block = 1;
    void'(push_desc(first));
    wait_queue_empty(a);
    void'(push_desc(full));
    wait_queue_empty(b);
    void'(push_desc(second));
    wait_queue_empty(a);
    wait_cycles(100);
    w_block = 0;
    wait_streams_done('{a, b}, 4000);
    expect_written(full, 0, 1, "partial around full, byte 0");
    expect_written(second, 0, 1, "partial around full, byte 1");
  endtask

  // priority lines in the match

  // a merged line waits in the priority queue while another stream's full line of it waits
  // in the candidate queue, then a stream's own 8 bytes before its full line, W held
  task automatic merged_before_full(int a, int b, int region);
    longint unsigned base;
    desc_t head;
    desc_t rest;
    desc_t other;
    desc_t narrow;
    desc_t full;
    base = dst_at(region, a);
    head = make_desc(a, src_at(region, a) + 'h9, base + 'h9_0FE0, 64, 1);
    rest = make_desc(a, src_at(region, a) + 'h49, base + 'h9_1020, 32);
    other = make_desc(b, src_at(region, b) + 'h17, base + 'h9_1000, 72);
    cmd(OP_ENABLE, a);
    cmd(OP_ENABLE, b);
    w_block = 1;
    void'(push_desc(head));
    void'(push_desc(rest));
    wait_queue_empty(a);
    void'(push_desc(other));
    wait_queue_empty(b);
    wait_cycles(100);
    w_block = 0;
    wait_streams_done('{a, b}, 4000);
    expect_written(other, 0, 72, "merged line before a full line");
    narrow = make_desc(a, src_at(region, a) + 'h803, base + 'h8_0000, 8);
    full = make_desc(a, src_at(region, a) + 'hC05, base + 'h8_0000, 72);
    w_block = 1;
    void'(push_desc(narrow));
    void'(push_desc(full));
    wait_cycles(150);
    w_block = 0;
    wait_streams_done('{a}, 4000);
    expect_written(full, 0, 72, "own 8 bytes before a full line");
  endtask

  // line issuing in the same cycle

  // stream 1's full line, then stream 0's 8 bytes of it with their R beat 0 to 6 cycles after
  // stream 1's, write ready high; the queue entry cycle itself is not visible at the ports
  task automatic age_count_sweep(int a, int b, int region);
    longint unsigned base;
    desc_t full;
    desc_t part;
    int reads;
    longint start;
    w_ready_pct = 100;
    aw_ready_pct = 100;
    cmd(OP_ENABLE, a);
    cmd(OP_ENABLE, b);
    for (int gap = 0; gap <= 6; gap++) begin
      base = dst_at(region, b) + gap * 'h1000;
      full = make_desc(b, src_at(region, b) + gap * 'h1000, base, 72);
      part = make_desc(a, src_at(region, a) + gap * 'h1000 + 8, base + 8, 8);
      reads = port_reads.size();
      ar_block = 1;
      void'(push_desc(full));
      start = cyc;
      while (!axi_arvalid && cyc - start < 500) @(posedge core_clk);
      void'(push_desc(part));
      wait_cycles(40);
      ar_block = 0;
      start = cyc;
      while (port_reads.size() < reads + 2 && cyc - start < 500) @(posedge core_clk);
      @(negedge core_clk);
      if (port_reads.size() < reads + 2 || port_reads[reads].line != line_of(full.src_va) ||
          port_reads[reads + 1].line != line_of(part.src_va) || u_axi_rd.bursts.size() != 2) begin
        mismatch($sformatf("same-cycle age, gap %0d: reads not issued as one burst each, full line first", gap));
      end else begin
        u_axi_rd.bursts[1].due = u_axi_rd.bursts[0].due + u_axi_rd.bursts[0].beats + gap;
      end
      wait_streams_done('{a, b}, 4000);
      expect_written(part, 0, 8, $sformatf("same-cycle age, gap %0d", gap));
    end
  endtask

  // full descriptor end at a held address

  task automatic full_end_over_tail(int a, int b, int region);
    longint unsigned base;
    desc_t held;
    desc_t full;
    int first;
    port_write_q_t writes;
    base = dst_at(region, a);
    held = make_desc(a, src_at(region, a) + 'h3, base + 'h5_0FC0, 96, 1);
    full = make_desc(b, src_at(region, b) + 'h11, base + 'h5_1000, 64);
    first = port_writes.size();
    cmd(OP_ENABLE, a);
    cmd(OP_ENABLE, b);
    void'(push_desc(held));
    wait_queue_empty(a);
    wait_quiet(32);
    void'(push_desc(full));
    wait_queue_empty(b);
    wait_quiet(32);
    cmd(OP_FLUSH, a);
    wait_streams_done('{a, b}, 4000);
    expect_written(full, 0, 64, "full end over a held tail");
    writes = writes_since(first, line_of(base + 'h5_1000));
    if (writes.size() != 2 || writes[0].strb != 64'h0000_0000_FFFF_FFFF || writes[1].strb != '1) begin
      mismatch($sformatf("full end over a held tail: line written with strobes%s", strobes_text(writes)));
    end
  endtask

  // starved priority queue

  // two aligned streams keep the write port busy while a third ends descriptors with
  // partial last lines
  task automatic priority_wait(int a, int b, int c, int region);
    desc_t ends[$];
    desc_t d;
    int first;
    int worst;
    int late;
    longint unsigned last_source;
    longint unsigned last_line;
    logic [63:0] mask;
    longint written;
    longint span;
    w_ready_pct = 100;
    aw_ready_pct = 100;
    cmd(OP_ENABLE, a);
    cmd(OP_ENABLE, b);
    cmd(OP_ENABLE, c);
    first = port_writes.size();
    for (int k = 0; k < 8; k++) begin
      void'(push_desc(make_desc(a, src_at(region, a) + k * PAGE, dst_at(region, a) + k * PAGE, PAGE)));
      void'(push_desc(make_desc(b, src_at(region, b) + k * PAGE, dst_at(region, b) + k * PAGE, PAGE)));
      d = make_desc(c, src_at(region, c) + k * 'h400 + 'h29, dst_at(region, c) + k * 'h400 + 'h13, 'h95 + 'h21 * k);
      ends.push_back(d);
      void'(push_desc(d));
    end
    wait_streams_done('{a, b, c}, 8000);
    worst = -1;
    foreach (ends[i]) begin
      last_source = line_of(ends[i].src_va + ends[i].length - 1);
      last_line = line_of(ends[i].dst_va + ends[i].length - 1);
      mask = byte_mask(0, int'((ends[i].dst_va + ends[i].length - 1) % LINE));
      late = -1;
      for (int j = first; j < port_writes.size(); j++) begin
        if (port_writes[j].line == last_line && port_writes[j].strb == mask && port_last_beat.exists(last_source)) begin
          late = int'(port_writes[j].cycle - port_last_beat[last_source]);
        end
      end
      if (late < 0) mismatch($sformatf("line rate: last line of %s not seen with strobes %016h", desc_text(ends[i]), mask));
      else if (late > 200) mismatch($sformatf("line rate: last line of %s written %0d cycles after its last R beat, limit 200", desc_text(ends[i]), late));
      if (late > worst) worst = late;
    end
    written = port_writes.size() - first;
    span = port_writes[$].cycle - port_writes[first].cycle + 1;
    $display("line rate: %0d lines in %0d cycles, partial last lines written at most %0d cycles after their last R beat",
             written, span, worst);
  endtask

  // writes outstanding beyond the tracking depth

  // one stream at line rate with a write latency far above the stated one, so that more writes
  // are due than the block tracks; the stream reads busy whenever its writes are open
  task automatic deep_write_tracking(int stream, int region);
    longint start;
    int polls;
    int peak;
    status_t s;
    rd_latency = 8;
    xlat_latency = 2;
    wr_latency = 700;
    w_ready_pct = 100;
    aw_ready_pct = 100;
    cmd(OP_ENABLE, stream);
    void'(push_desc(make_desc(stream, src_at(region, stream), dst_at(region, stream), 6 * PAGE)));
    start = cyc;
    while (wr_open == 0 && cyc - start < 2000) @(posedge core_clk);
    polls = 0;
    peak = 0;
    while (wr_open > 0 && cyc - start < 20000) begin
      if (wr_open > peak) peak = wr_open;
      get_status(stream, s);
      polls++;
      if (wr_open > 0 && !s.busy) begin
        mismatch($sformatf("deep write tracking: stream %0d reads idle with %0d writes open", stream, wr_open));
        break;
      end
    end
    $display("deep write tracking: %0d status reads, at most %0d writes open", polls, peak);
    wr_latency = 20;
    rd_latency = 20;
    xlat_latency = 4;
    wait_streams_done('{stream});
    expect_settled(stream, "after deep write tracking");
  endtask

  // abort as the last line leaves

  // one-line descriptor whose read data is held until a set number of cycles after the ABORT
  // write starts, with W held, so that ABORT meets the line at each stage from the read port to
  // the write queue; a stream that reads IDLE must have no write of it left to come
  task automatic abort_drain_point(int stream, int region, int point, int delay);
    desc_t d;
    ahb_req r;
    status_t s;
    logic [31:0] value;
    longint start;
    int written;
    bit idle_seen;
    string what;
    what = $sformatf("abort as the line leaves, stream %0d, %0d cycles", stream, delay);
    if (point % 2 == 0) begin
      d = make_desc(stream, src_at(region, stream) + point * 'h100 + 'h4, dst_at(region, stream) + point * 'h100 + 'h10, 'h20);
    end else begin
      d = make_desc(stream, src_at(region, stream) + point * 'h100 + 'h9, dst_at(region, stream) + point * 'h100, 'h40);
    end
    cmd(OP_ENABLE, stream);
    w_block = 1;
    rd_latency = 100000;
    void'(push_desc(d, PARTIAL));
    start = cyc;
    while (u_axi_rd.bursts.size() == 0 && cyc - start < 2000) @(posedge core_clk);
    if (u_axi_rd.bursts.size() != 1) mismatch($sformatf("%s: %0d read bursts open, expected 1", what, u_axi_rd.bursts.size()));

    // ABORT, and the read data a set time after its address phase
    take_lock();
    reg_write(REG_STREAM_SEL, stream);
    r = new();
    r.write = 1;
    r.addr = REG_CMD;
    r.wdata = (stream << 8) | OP_ABORT;
    ahb_q.push_back(r);
    while (u_ahb.current != r) @(posedge core_clk);
    @(negedge core_clk);
    if (u_axi_rd.bursts.size() > 0) u_axi_rd.bursts[0].due = cyc + delay;
    while (!r.done) @(posedge fabric_clk);
    if (r.resp != RESP_OKAY) mismatch($sformatf("%s: ABORT ended with response %0d", what, r.resp));

    // while W is held the stream may not read IDLE with its line still to be written
    idle_seen = 0;
    written = 0;
    for (int i = 0; i < 2 && !idle_seen; i++) begin
      reg_read(REG_STREAM_STATUS, value);
      s = decode_status(value);
      if (s.state == STATE_IDLE) begin
        idle_seen = 1;
        written = count_written(d);
      end
    end
    w_block = 0;
    rd_latency = 4;
    start = cyc;
    while (!idle_seen && cyc - start < 3000) begin
      reg_read(REG_STREAM_STATUS, value);
      s = decode_status(value);
      if (s.state != STATE_ABORTING) begin
        idle_seen = 1;
        written = count_written(d);
      end
    end
    ahb_lock = 0;
    if (s.state != STATE_IDLE || s.queued != 0 || s.enabled) mismatch($sformatf("%s: status %s", what, status_text(s)));
    wait_quiet(16);
    if (count_written(d) != written) mismatch($sformatf("%s: %0d bytes written after the stream read IDLE", what, count_written(d) - written));
  endtask

  task automatic abort_drain(int region);
    int first;
    int last;
    int point;
    first = 3;
    last = 6;
    void'($value$plusargs("drain_first=%d", first));
    void'($value$plusargs("drain_last=%d", last));
    xlat_latency = 2;
    point = 0;
    for (int s = 0; s < num_streams; s++) begin
      for (int delay = first; delay <= last; delay++) begin
        abort_drain_point(s, region, point, delay);
        point++;
      end
    end
    rd_latency = 30;
    xlat_latency = 4;
  endtask

  task automatic review_ordering();
    port_log_on = 1;
    w_ready_pct = 100;
    aw_ready_pct = 100;
    partial_after_full(5, 52);
    partial_around_full(5, 6, 52);
    merged_before_full(0, 1, 53);
    age_count_sweep(0, 1, 54);
    full_end_over_tail(0, 1, 55);
    priority_wait(10, 11, 12, 56);
    port_log_on = 0;
  endtask

  // abort before the error request has left

  task automatic abort_with_request_waiting(int stream, int region);
    desc_t d;
    int mark;
    int idle_mark;
    status_t s;
    bit reached;
    prq_t p;
    d = make_desc(stream, src_at(region, stream) + 'h40, dst_at(region, stream) + 'h80, 'h800);
    wr_err_line[line_of(d.dst_va + 'h100)] = stream;
    mark = prq_log.size();
    prq_block = 1;
    cmd(OP_ENABLE, stream);
    void'(push_desc(d, UNDEFINED));
    poll_state(stream, STATE_ERROR, 3000, s, reached);
    if (!reached) mismatch($sformatf("abort with a request waiting: stream %0d not in ERROR: %s", stream, status_text(s)));
    cmd(OP_ABORT, stream);
    for (int i = 0; i < 12; i++) begin
      get_status(stream, s);
      if (s.state != STATE_ABORTING) begin
        mismatch($sformatf("abort with a request waiting: stream %0d left ABORTING with prq_ready low and prq_valid %0d: %s",
                           stream, prq_valid, status_text(s)));
        break;
      end
    end
    if (prq_log.size() != mark) mismatch("abort with a request waiting: page request taken while prq_ready was low");
    prq_block = 0;
    wait_prq(mark + 1, 2000);
    if (prq_log.size() > mark) begin
      p = decode_prq(prq_log[mark].data);
      if (p.kind != KIND_WRITE_ERROR || p.stream != stream) mismatch($sformatf("abort with a request waiting: page request %s", prq_text(p)));
    end
    poll_state(stream, STATE_IDLE, 3000, s, reached);
    if (!reached) mismatch($sformatf("abort with a request waiting: stream %0d not IDLE: %s", stream, status_text(s)));
    idle_mark = prq_log.size();
    wait_quiet(64);
    for (int i = idle_mark; i < prq_log.size(); i++) begin
      p = decode_prq(prq_log[i].data);
      if (p.stream == stream) mismatch($sformatf("abort with a request waiting: page request after IDLE: %s", prq_text(p)));
    end
    expect_status(stream, "abort with a request waiting", STATE_IDLE, 0, 0, 0, -1, 0, 0, 0);
  endtask

  task automatic review_prq_backpressure();
    abort_with_request_waiting(0, 57);
  endtask

  // core end cleared as the core reset asserts

  // both clocks at 10 ns: the core clock is taken over from its generator, which keeps
  // running underneath and drives it again on release
  logic slow_core_clk;
  bit slow_clocks_on;

  initial slow_clocks_on = 0;

  task automatic slow_clocks(bit on);
    if (on) begin
      @(negedge core_clk);
      slow_core_clk = 1'b0;
      force core_clk = slow_core_clk;
      slow_clocks_on = 1;
      fabric_period = 10.0;
      fork
        while (slow_clocks_on) begin
          #5.0 slow_core_clk = 1'b1;
          #5.0 slow_core_clk = 1'b0;
        end
      join_none
      repeat (4) @(posedge fabric_clk);
    end else begin
      slow_clocks_on = 0;
      @(negedge slow_core_clk);
      release core_clk;
      fabric_period = 2.0;
      repeat (4) @(posedge fabric_clk);
    end
  endtask

  // a command taken before the core reset is cleared by it, so a stream is enabled afterwards
  // only by a write that ended OKAY after the release; one that ended OKAY later than the
  // crossing needs to see the reset must have been taken
  task automatic judge_command(string what, ahb_req r, realtime done_ns, bit enabled, realtime fall, realtime rise,
                               real core_ns, real fabric_ns);
    if (r.resp != RESP_OKAY && r.resp != RESP_ERROR) begin
      mismatch($sformatf("%s: response %0d", what, r.resp));
    end else if (enabled && !(r.resp == RESP_OKAY && done_ns > rise)) begin
      mismatch($sformatf("%s: taken after the core reset although it ended with %s %0.1f ns after the reset fell",
                         what, r.resp == RESP_OKAY ? "OKAY" : "ERROR", done_ns - fall));
    end else if (!enabled && r.resp == RESP_OKAY && done_ns > fall + 4.0 * core_ns + 6.0 * fabric_ns) begin
      mismatch($sformatf("%s: ended OKAY %0.1f ns after the reset fell (%0.1f ns long) but was not taken",
                         what, done_ns - fall, rise - fall));
    end
  endtask

  // two ENABLE writes back to back, the core reset at an offset in core cycles from the
  // first write's address phase, or none for a negative offset
  task automatic command_pair(int a, int b, int offset, real core_ns, real fabric_ns, output longint span);
    ahb_req first;
    ahb_req second;
    realtime fall;
    realtime rise;
    realtime first_done;
    realtime second_done;
    real length;
    longint start;
    status_t sa;
    status_t sb;
    string what;
    length = 16.0 * ((core_ns > fabric_ns) ? core_ns : fabric_ns);
    what = $sformatf("core reset at %0.3f/%0.1f ns, offset %0d", core_ns, fabric_ns, offset);
    take_lock();
    first = new();
    first.write = 1;
    first.addr = REG_CMD;
    first.wdata = (a << 8) | OP_ENABLE;
    second = new();
    second.write = 1;
    second.addr = REG_CMD;
    second.wdata = (b << 8) | OP_ENABLE;
    ahb_q.push_back(first);
    ahb_q.push_back(second);
    while (u_ahb.current != first) @(posedge core_clk);
    start = cyc;
    span = 0;
    fall = 0;
    rise = 0;
    fork
      begin
        if (offset >= 0) begin
          repeat (offset) @(posedge core_clk);
          #0.2;
          fall = $realtime;
          pulse_resets(1, 0, length);
          rise = $realtime;
        end
      end
      begin
        while (!first.done) @(negedge fabric_clk);
        first_done = $realtime;
        span = cyc - start;
      end
      begin
        while (!second.done) @(negedge fabric_clk);
        second_done = $realtime;
      end
    join
    ahb_lock = 0;
    wait_cycles(12);
    repeat (12) @(posedge fabric_clk);
    get_status(a, sa);
    get_status(b, sb);
    if (offset < 0) begin
      if (first.resp != RESP_OKAY || second.resp != RESP_OKAY || !sa.enabled || !sb.enabled) begin
        mismatch($sformatf("%s: commands without a reset ended %0d and %0d", what, first.resp, second.resp));
      end
    end else begin
      judge_command({what, ", first write"}, first, first_done, sa.enabled, fall, rise, core_ns, fabric_ns);
      judge_command({what, ", second write"}, second, second_done, sb.enabled, fall, rise, core_ns, fabric_ns);
    end
    if (sa.enabled) cmd(OP_DISABLE, a);
    if (sb.enabled) cmd(OP_DISABLE, b);
  endtask

  task automatic core_reset_commands(int a, int b, real core_ns, real fabric_ns);
    longint span;
    longint unused;
    int last;
    command_pair(a, b, -1, core_ns, fabric_ns, span);
    last = int'(span) + int'(10.0 * fabric_ns / core_ns + 0.5);
    for (int offset = 0; offset <= last; offset++) command_pair(a, b, offset, core_ns, fabric_ns, unused);
    $display("core reset across commands at %0.3f/%0.1f ns: first write %0d core cycles, %0d offsets", core_ns,
             fabric_ns, span, last + 1);
  endtask

  // fabric end cleared as the fabric reset asserts

  // RESUME of a stream paused at a page that stays unmapped, the fabric reset at an offset in
  // fabric cycles from the write's address phase; taken once, the stream faults and pauses again
  task automatic resume_point(int stream, int offset, real fabric_ns, output longint span);
    ahb_req r;
    int earlier;
    int count;
    longint start;
    status_t s;
    bit reached;
    string what;
    what = $sformatf("fabric reset across RESUME, offset %0d", offset);
    earlier = prq_log.size();
    take_lock();
    r = new();
    r.write = 1;
    r.addr = REG_CMD;
    r.wdata = (stream << 8) | OP_RESUME;
    ahb_q.push_back(r);
    while (u_ahb.current != r) @(posedge fabric_clk);
    start = fabric_cyc;
    if (offset >= 0) begin
      repeat (offset) @(posedge fabric_clk);
      #0.2;
      fabric_rst_n = 1'b0;
      #(16.0 * fabric_ns);
      fabric_rst_n = 1'b1;
    end
    while (!r.done) @(posedge fabric_clk);
    span = fabric_cyc - start;
    ahb_lock = 0;
    wait_cycles(30);
    poll_state(stream, STATE_PAUSED, 1000, s, reached);
    if (!reached || !s.stop_set || s.resume_pending) mismatch($sformatf("%s: stream %0d %s", what, stream, status_text(s)));
    wait_cycles(40);
    count = prq_log.size() - earlier;
    if (count > 1) mismatch($sformatf("%s: %0d page requests, so RESUME was taken more than once", what, count));
    if (r.resp == RESP_OKAY && count != 1) mismatch($sformatf("%s: RESUME ended OKAY but was not taken", what));
    if (r.resp == RESP_ERROR || r.resp == RESP_TIMEOUT) mismatch($sformatf("%s: response %0d", what, r.resp));
    wait_cycles(40);
    if (prq_log.size() != earlier + count) mismatch($sformatf("%s: stream %0d resumed again without a RESUME", what, stream));
    expect_status(stream, what, STATE_PAUSED, 1, 1, 0, -1, 0, 1, 0);
  endtask

  task automatic fabric_reset_resume(int stream, int region, real fabric_ns);
    desc_t d;
    int mark;
    status_t s;
    bit reached;
    longint span;
    longint unused;
    d = make_desc(stream, src_at(region, stream) + 'h40, dst_at(region, stream) + 'h40, 'h100);
    set_fault(d.src_va, 0);
    mark = prq_log.size();
    cmd(OP_ENABLE, stream);
    void'(push_desc(d));
    wait_prq(mark + 1, 2000);
    poll_state(stream, STATE_PAUSED, 2000, s, reached);
    if (!reached) mismatch($sformatf("fabric reset across RESUME: stream %0d not paused: %s", stream, status_text(s)));
    resume_point(stream, -1, fabric_ns, span);
    for (int offset = 0; offset <= span + 10; offset++) resume_point(stream, offset, fabric_ns, unused);
    $display("fabric reset across RESUME: write %0d fabric cycles, %0d offsets", span, span + 11);
    mark = prq_log.size();
    clear_fault(d.src_va, 0);
    cmd(OP_RESUME, stream);
    wait_streams_done('{stream}, 4000);
    expect_settled(stream, "after the fabric reset sweep");
    if (prq_log.size() != mark) mismatch("fabric reset across RESUME: page request after the page was mapped");
  endtask

  task automatic review_reset_sweep();
    core_reset_commands(2, 3, core_period, fabric_period);
    slow_clocks(1);
    core_reset_commands(2, 3, 10.0, 10.0);
    fabric_reset_resume(4, 58, 10.0);
    slow_clocks(0);
  endtask
