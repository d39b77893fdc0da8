  // translation requests seen at the port, kept while port_log_on is set

  typedef struct {
    longint unsigned vpn;
    bit write;
    longint cycle;
  } port_xlat_t;

  port_xlat_t port_xlats[$];
  longint unsigned watch_vpn;
  longint watch_cycle = -1;
  longint last_bus_cycle;

  always @(posedge core_clk) begin
    if (core_rst_n && xlat_req_valid && xlat_req_ready) begin
      if (port_log_on) port_xlats.push_back('{vpn: longint'(xlat_req_vpn), write: xlat_req_write, cycle: cyc});
      if (!xlat_req_write && longint'(xlat_req_vpn) == watch_vpn && watch_cycle < 0) watch_cycle = cyc;
    end
    if (axi_arvalid || axi_rvalid || axi_awvalid || axi_wvalid || axi_bvalid || xlat_req_valid || xlat_rsp_valid) begin
      last_bus_cycle = cyc;
    end
  end

  function automatic bit covers_page(longint unsigned va, int unsigned length, longint unsigned vpn);
    if (length == 0) return 0;
    return vpn >= (va >> 12) && vpn <= ((va + length - 1) >> 12);
  endfunction

  function automatic bit covers_line(longint unsigned va, int unsigned length, longint unsigned line);
    for (longint unsigned at = va & ~64'h3F; at < va + length; at += LINE) begin
      if (line_of(at) == line) return 1;
    end
    return 0;
  endfunction

  // ABORT against the issue of the head descriptor's last chunk

  // Descriptor A's last chunk starts at byte 0x2000 and waits 60 cycles for its source page. The ABORT is written
  // delay cycles after that request, then the stream must be empty, and after ENABLE only C may run.
  task automatic abort_last_chunk_point(int stream, int point, int delay, output bit failed);
    desc_t first;
    desc_t second;
    desc_t next;
    desc_rec r;
    status_t s;
    longint unsigned src;
    longint unsigned dst;
    longint start;
    int errors_before;
    int xlat_mark;
    int read_mark;
    int write_mark;
    int stray;
    errors_before = errors;
    src = src_at(40, stream) + longint'(point) * 'h8000;
    dst = dst_at(40, stream) + longint'(point) * 'h8000;
    first = make_desc(stream, src, dst, 9000);
    second = make_desc(stream, src + 'h4000, dst + 'h4000, 3000);
    next = make_desc(stream, src + 'h6000, dst + 'h6000, 2000);
    delay_xlat(src + 'h2000, 0, 56);
    watch_vpn = (src + 'h2000) >> 12;
    watch_cycle = -1;
    cmd(OP_ENABLE, stream);
    void'(push_desc(first, PARTIAL));
    r = push_desc(second, PARTIAL);
    wait_accepted(r);

    start = cyc;
    while (watch_cycle < 0 && cyc - start < 4000) @(posedge core_clk);
    if (watch_cycle < 0) begin
      mismatch($sformatf("abort last chunk: no translation request for source page 0x%0h", watch_vpn));
    end else begin
      while (cyc < watch_cycle + delay) @(posedge core_clk);
    end
    cmd(OP_ABORT, stream);

    start = cyc;
    forever begin
      get_status(stream, s);
      if (s.state != STATE_ABORTING || cyc - start > 4000) break;
    end
    xlat_mark = port_xlats.size();
    read_mark = port_reads.size();
    write_mark = port_writes.size();
    if (s.state != STATE_IDLE || s.queued != 0 || s.head_id != 0 || s.enabled || s.error) begin
      mismatch($sformatf("abort last chunk: after ABORTING stream %0d status %s, expected IDLE with no queue and head 0",
                         stream, status_text(s)));
    end

    cmd(OP_ENABLE, stream);
    r = push_desc(next);
    wait_accepted(r);
    wait_streams_done('{stream}, 6000);

    stray = 0;
    for (int i = xlat_mark; i < port_xlats.size(); i++) begin
      if (!covers_page(port_xlats[i].write ? next.dst_va : next.src_va, next.length, port_xlats[i].vpn)) begin
        if (stray < 3) mismatch($sformatf("abort last chunk: translation of %s page 0x%0h after the ABORT, not a page of %s",
                                          port_xlats[i].write ? "destination" : "source", port_xlats[i].vpn, desc_text(next)));
        stray++;
      end
    end
    for (int i = read_mark; i < port_reads.size(); i++) begin
      for (int b = 0; b < port_reads[i].beats; b++) begin
        if (!covers_line(next.src_va, next.length, port_reads[i].line + b)) begin
          if (stray < 6) mismatch($sformatf("abort last chunk: read of pa 0x%0h after the ABORT, not a source line of %s",
                                            (port_reads[i].line + b) * 64, desc_text(next)));
          stray++;
        end
      end
    end
    for (int i = write_mark; i < port_writes.size(); i++) begin
      if (!covers_line(next.dst_va, next.length, port_writes[i].line)) begin
        if (stray < 9) mismatch($sformatf("abort last chunk: write of pa 0x%0h after the ABORT, not a destination line of %s",
                                          port_writes[i].line * 64, desc_text(next)));
        stray++;
      end
    end
    if (stray > 0) $display("abort last chunk: %0d translations, read beats and writes of other descriptors after the ABORT", stray);
    expect_written(next, 0, next.length, "abort last chunk, descriptor after the ABORT");
    expect_settled(stream, "abort last chunk");
    failed = errors != errors_before;
  endtask

  task automatic test_abort_last_chunk();
    int stream;
    int passed;
    bit failed;
    startup();
    rd_latency = 4;
    wr_latency = 4;
    xlat_latency = 4;
    stream = 6;
    port_log_on = 1;
    passed = 0;
    for (int point = 0; point < 120; point++) begin
      abort_last_chunk_point(stream, point, point + 1, failed);
      if (failed) begin
        $display("abort last chunk: fails with ABORT written %0d cycles after the last chunk's source request", point + 1);
        break;
      end
      passed++;
    end
    port_log_on = 0;
    $display("abort last chunk: %0d of 120 points pass on %0d streams", passed, num_streams);
  endtask

  // full load of unchained pages at scattered offsets

  function automatic desc_t scattered_desc(int stream, int index);
    int src_offset;
    int dst_offset;
    do src_offset = int'($urandom % PAGE); while (src_offset % LINE == 0);
    do dst_offset = int'($urandom % PAGE); while (dst_offset % LINE == 0 || dst_offset % LINE == src_offset % LINE);
    return make_desc(stream, src_at(42, stream) + longint'(index) * 'h2000 + src_offset,
                     dst_at(42, stream) + longint'(index) * 'h2000 + dst_offset, PAGE);
  endfunction

  // Source and destination 1 to 63 bytes apart, either way round, so that the middle chunk of the page lies in one
  // source line and one destination line.
  function automatic desc_t near_desc(int stream, int index);
    int src_offset;
    int dst_offset;
    int distance;
    do begin
      src_offset = int'($urandom % PAGE);
      distance = 1 + int'($urandom % (LINE - 1));
      dst_offset = $urandom_range(1, 0) ? src_offset + distance : src_offset - distance;
    end while (src_offset % LINE == 0 || dst_offset <= 0 || dst_offset >= PAGE || dst_offset % LINE == 0);
    return make_desc(stream, src_at(42, stream) + longint'(index) * 'h2000 + src_offset,
                     dst_at(42, stream) + longint'(index) * 'h2000 + dst_offset, PAGE);
  endfunction

  task automatic test_full_load_misaligned();
    full_load_pages(0);
  endtask

  task automatic test_full_load_near();
    full_load_pages(1);
  endtask

  // Each stream is kept three descriptors ahead of the pages it has written, and the page figure is taken over a
  // window that ends while every stream still has work.
  task automatic full_load_pages(bit near);
    string what;
    string figure;
    int seed;
    int window_pages;
    int sent[32];
    longint written[32];
    int done_lo[32];
    int stream_of_page[longint unsigned];
    int streams[$];
    int scan;
    int least;
    int most;
    bit feeding;
    desc_t d;
    longint page;
    longint start;
    longint lo_cycle;
    longint lo_bytes;
    longint lo_beats;
    longint hi_cycle;
    longint hi_bytes;
    longint hi_beats;
    real page_cycles;
    what = near ? "full load near" : "full load misaligned";
    figure = near ? "near_page_cycles" : "misaligned_page_cycles";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    startup();
    rd_latency = 22;
    wr_latency = 52;
    xlat_latency = 39;
    void'($value$plusargs("rd_latency=%d", rd_latency));
    void'($value$plusargs("wr_latency=%d", wr_latency));
    void'($value$plusargs("xlat_latency=%d", xlat_latency));
    desc_paced = 1;
    port_log_on = 1;
    window_pages = 320;
    for (int s = 0; s < num_streams; s++) begin
      cmd(OP_ENABLE, s);
      streams.push_back(s);
      sent[s] = 0;
      written[s] = 0;
    end

    scan = port_writes.size();
    lo_cycle = -1;
    hi_cycle = -1;
    feeding = 1;
    start = cyc;
    while (feeding) begin
      while (scan < port_writes.size()) begin
        page = port_writes[scan].line >> 6;
        if (stream_of_page.exists(page)) written[stream_of_page[page]] += $countones(port_writes[scan].strb);
        scan++;
      end
      if (lo_cycle < 0 && bytes_written >= longint'(num_streams) * PAGE) begin
        lo_cycle = cyc;
        lo_bytes = bytes_written;
        lo_beats = r_beats;
        foreach (streams[i]) done_lo[i] = int'(written[i] / PAGE);
      end
      if (lo_cycle >= 0 && bytes_written >= lo_bytes + longint'(window_pages) * PAGE) begin
        hi_cycle = cyc;
        hi_bytes = bytes_written;
        hi_beats = r_beats;
        feeding = 0;
      end
      foreach (streams[i]) begin
        while (feeding && sent[i] - written[i] / PAGE < 3) begin
          d = near ? near_desc(i, sent[i]) : scattered_desc(i, sent[i]);
          stream_of_page[ppn_of(d.dst_va >> 12)] = i;
          stream_of_page[ppn_of((d.dst_va >> 12) + 1)] = i;
          void'(push_desc(d));
          sent[i]++;
        end
      end
      if (cyc - start > 60000) begin
        mismatch($sformatf("%s: %0d bytes written in %0d cycles", what, bytes_written, cyc - start));
        break;
      end
      @(posedge core_clk);
    end

    if (hi_cycle < 0) begin
      mismatch($sformatf("%s: no sustained window", what));
    end else begin
      least = PAGE;
      most = 0;
      foreach (streams[i]) begin
        int count;
        count = int'(written[i] / PAGE) - done_lo[i];
        if (count < least) least = count;
        if (count > most) most = count;
      end
      page_cycles = real'(hi_cycle - lo_cycle) * PAGE / real'(hi_bytes - lo_bytes);
      $display("%s: %0d bytes in %0d cycles, %0.2f cycles per 4 KB", what, hi_bytes - lo_bytes,
               hi_cycle - lo_cycle, page_cycles);
      $display("%s: %0.2f R beats per 4 KB written, R busy in %0.1f%% of the cycles", what,
               real'(hi_beats - lo_beats) * PAGE / real'(hi_bytes - lo_bytes),
               100.0 * real'(hi_beats - lo_beats) / real'(hi_cycle - lo_cycle));
      $display("%s: %0d to %0d descriptors completed per stream in the window, %0d sent in all", what,
               least, most, next_id - 1);
      $display("FIGURE %s %0.2f", figure, page_cycles);
      if (page_cycles > 66.0) mismatch($sformatf("%s: %0.2f cycles per 4 KB, limit 66", what, page_cycles));
    end
    wait_streams_done(streams, 20000);
    foreach (streams[i]) expect_settled(streams[i], {what, " end"});
    port_log_on = 0;
  endtask

  // an aborted stream whose read error request waits

  // Bit 12 is judged in every status read that starts once the ports have been quiet for 100 cycles, at least 100
  // cycles after the ABORT, with no read, write or translation outstanding.
  task automatic test_abort_reflush();
    desc_t d;
    desc_rec r;
    status_t s;
    prq_t p;
    logic [31:0] value;
    longint accepted;
    longint abort_cycle;
    longint first_read;
    longint start;
    longint quiet_lines;
    int stream;
    int judged;
    int set;
    bit lines_done;
    startup();
    rd_latency = 6;
    wr_latency = 6;
    xlat_latency = 6;
    stream = 3;
    cmd(OP_ENABLE, stream);
    prq_block = 1;
    d = make_desc(stream, src_at(43, stream) + 'h10, dst_at(43, stream) + 'h30, 15000);
    rd_err_line[line_of((d.src_va & ~64'h3F) + 19 * LINE)] = stream;
    r = push_desc(d, UNDEFINED);
    wait_accepted(r);
    accepted = cyc;
    wait_cycles(1800);
    expect_status(stream, "abort reflush, read error", STATE_ERROR, -1, 1, 1, KIND_READ_ERROR, 0, -1, -1);
    while (cyc < accepted + 2000) @(posedge core_clk);

    cmd(OP_ABORT, stream);
    abort_cycle = cyc;
    take_lock();
    reg_write(REG_STREAM_SEL, stream);
    first_read = cyc;
    judged = 0;
    set = 0;
    quiet_lines = -1;
    for (int i = 0; i < 24; i++) begin
      while (cyc < first_read + 50 * i) @(posedge core_clk);
      start = cyc;
      lines_done = rd_bursts_open == 0 && wr_open == 0 && xlat_open == 0 && start - last_bus_cycle >= 100 &&
                   start - abort_cycle >= 100;
      if (lines_done && quiet_lines < 0) quiet_lines = lines_written;
      reg_read(REG_STREAM_STATUS, value);
      s = decode_status(value);
      if (verbose) $display("abort reflush: read %0d at cycle %0d: %s", i, start, status_text(s));
      if (s.state != STATE_ABORTING) begin
        mismatch($sformatf("abort reflush: read %0d with prq_ready low, status %s", i, status_text(s)));
      end
      if (lines_done) begin
        judged++;
        if (s.busy) begin
          set++;
          mismatch($sformatf("abort reflush: read %0d at cycle %0d, %0d cycles after the last AXI4 or translation transfer, status 0x%08h has bit 12 set",
                             i, start, start - last_bus_cycle, value));
        end
      end
    end
    ahb_lock = 0;
    $display("abort reflush: bit 12 set in %0d of %0d reads after the stream's lines were written", set, judged);
    if (judged < 12) mismatch($sformatf("abort reflush: only %0d of 24 reads after the stream's lines were written", judged));
    if (quiet_lines >= 0 && lines_written != quiet_lines) begin
      mismatch($sformatf("abort reflush: %0d lines written after the stream's lines had all been written", lines_written - quiet_lines));
    end

    prq_block = 0;
    wait_prq(1);
    if (prq_log.size() > 0) begin
      p = decode_prq(prq_log[0].data);
      if (p.kind != KIND_READ_ERROR || p.stream != stream) mismatch($sformatf("abort reflush: page request %s", prq_text(p)));
    end
    wait_state(stream, STATE_IDLE, 2000);
    expect_status(stream, "abort reflush, after the request", STATE_IDLE, 0, 0, 0, -1, 0, 0, 0, 0);
  endtask

  // priority line wait under full lines at line rate

  typedef struct {
    longint unsigned source;
    logic [63:0] strb;
    int ahead;
  } prio_line_t;

  // Six streams copy 1 MB each between page-aligned addresses, so they give only full lines at line rate. A seventh
  // takes a descriptor of 1 to 40 bytes inside one source and one destination line 300 to 600 cycles after the link
  // took its previous one, and each gives a partial first line that the held unit writes at once.
  //
  // A later line is a full line whose R beat follows the partial line's. Lines leave the aligner in R order, one a
  // cycle. A partial line that leaves it at cycle t is decided at t+1, read at t+2, in the merge register at t+3 and
  // at the head of the priority queue from t+4, alone, where it turns urgent at t+19. Later lines can issue from t+2,
  // and from t+19 every cycle with the write port free is the partial line's, so at most 17 go ahead (t+2 to t+18).
  // Cycles with axi_wready low issue nothing, and later lines still in the candidate queue at t+19 wait behind the
  // partial line, so neither the port's stalls nor the queue's six slots raise the bound.
  task automatic test_prio_wait();
    localparam int AHEAD_LIMIT = 17;
    int seed;
    int window;
    int streams[$];
    int full_streams;
    int small_stream;
    int sent;
    int measured;
    int worst_ahead;
    int worst_cycles;
    int over;
    longint ahead_sum;
    longint start;
    longint next_small;
    desc_rec offered;
    longint window_end;
    longint window_lines;
    longint unsigned source_page[longint unsigned];
    int stream_of_page[longint unsigned];
    longint written[32];
    prio_line_t waiting[longint unsigned];
    int scan;
    desc_t d;
    longint unsigned line;
    longint unsigned source;
    longint beat;
    int src_offset;
    int dst_offset;
    int length;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    window = 60000;
    void'($value$plusargs("prio_window=%d", window));
    startup();
    rd_latency = 8;
    wr_latency = 8;
    xlat_latency = 4;
    w_ready_pct = 95;
    port_log_on = 1;
    full_streams = 6;
    small_stream = full_streams;
    for (int s = 0; s <= small_stream; s++) begin
      cmd(OP_ENABLE, s);
      streams.push_back(s);
    end

    // full streams, with the source page of each destination page
    for (int s = 0; s < full_streams; s++) begin
      d = make_desc(s, src_at(44, s), dst_at(44, s), 256 * PAGE);
      for (longint unsigned page = 0; page < 256; page++) begin
        source_page[ppn_of((d.dst_va >> 12) + page)] = ppn_of((d.src_va >> 12) + page);
        stream_of_page[ppn_of((d.dst_va >> 12) + page)] = s;
      end
      written[s] = 0;
      void'(push_desc(d));
    end

    scan = port_writes.size();
    sent = 0;
    measured = 0;
    worst_ahead = 0;
    worst_cycles = 0;
    ahead_sum = 0;
    over = 0;
    window_lines = 0;
    start = cyc;
    next_small = start + $urandom_range(600, 300);
    offered = null;
    window_end = start + window;
    while (cyc < window_end || waiting.size() > 0) begin
      if (offered != null && offered.accepted) begin
        next_small = cyc + $urandom_range(600, 300);
        offered = null;
      end
      if (offered == null && cyc >= next_small && cyc < window_end) begin
        length = $urandom_range(40, 1);
        src_offset = $urandom_range(LINE - length, 0);
        dst_offset = $urandom_range(LINE - length, 1);
        d = make_desc(small_stream, src_at(44, small_stream) + longint'(sent) * LINE + src_offset,
                      dst_at(44, small_stream) + longint'(sent) * LINE + dst_offset, length);
        waiting[line_of(d.dst_va)] = '{source: line_of(d.src_va), strb: byte_mask(dst_offset, dst_offset + length - 1),
                                       ahead: 0};
        offered = push_desc(d);
        if (verbose) $display("prio wait: %s sent at %0d", desc_text(d), cyc);
        sent++;
      end

      while (scan < port_writes.size()) begin
        line = port_writes[scan].line;
        if (waiting.exists(line)) begin
          if (port_writes[scan].strb != waiting[line].strb || !port_last_beat.exists(waiting[line].source)) begin
            mismatch($sformatf("prio wait: line at pa 0x%0h written with strobes %016h, expected %016h after its R beat",
                               line * 64, port_writes[scan].strb, waiting[line].strb));
          end else begin
            beat = port_last_beat[waiting[line].source];
            if (verbose) $display("prio wait: line 0x%0h R beat %0d written %0d, %0d ahead", line * 64, beat,
                                  port_writes[scan].cycle, waiting[line].ahead);
            measured++;
            ahead_sum += waiting[line].ahead;
            if (waiting[line].ahead > worst_ahead) worst_ahead = waiting[line].ahead;
            if (port_writes[scan].cycle - beat > worst_cycles) worst_cycles = int'(port_writes[scan].cycle - beat);
            if (waiting[line].ahead > AHEAD_LIMIT) begin
              over++;
              if (over <= 4) begin
                mismatch($sformatf("prio wait: partial line at pa 0x%0h written after %0d later full lines, limit %0d, %0d cycles after its R beat",
                                   line * 64, waiting[line].ahead, AHEAD_LIMIT, port_writes[scan].cycle - beat));
              end
            end
          end
          waiting.delete(line);
        end else if (source_page.exists(line >> 6)) begin
          source = (source_page[line >> 6] << 6) | (line & 63);
          if (!port_last_beat.exists(source)) begin
            mismatch($sformatf("prio wait: full line at pa 0x%0h written before its source line was read", line * 64));
          end else begin
            foreach (waiting[p]) begin
              if (port_last_beat.exists(waiting[p].source) && port_last_beat[source] > port_last_beat[waiting[p].source]) begin
                waiting[p].ahead++;
              end
            end
          end
          if (port_writes[scan].cycle < window_end) begin
            written[stream_of_page[line >> 6]]++;
            window_lines++;
          end
        end
        scan++;
      end

      if (cyc > window_end + 20000) begin
        mismatch($sformatf("prio wait: %0d partial lines not written 20000 cycles after the window", waiting.size()));
        break;
      end
      @(posedge core_clk);
    end

    // every full stream still running at the end of the window
    for (int s = 0; s < full_streams; s++) begin
      if (written[s] * LINE >= 256 * PAGE) mismatch($sformatf("prio wait: stream %0d ended inside the window", s));
    end
    if (measured < window / 1000) begin
      mismatch($sformatf("prio wait: %0d partial lines measured of %0d descriptors", measured, sent));
    end
    $display("prio wait: window of %0d cycles, %0d full lines written, %0.3f a cycle", window, window_lines,
             real'(window_lines) / real'(window));
    $display("prio wait: %0d partial lines on %0d streams, later lines written ahead at most %0d (limit %0d), mean %0.2f, at most %0d cycles from R beat to write",
             measured, num_streams, worst_ahead, AHEAD_LIMIT, (measured > 0) ? real'(ahead_sum) / real'(measured) : 0.0,
             worst_cycles);
    wait_streams_done(streams, 80000);
    foreach (streams[i]) expect_settled(streams[i], "prio wait end");
    port_log_on = 0;
  endtask
