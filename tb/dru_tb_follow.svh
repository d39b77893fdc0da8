  // following chunks against faults, errors, ABORT and DISABLE

  int follow_finished;

  // A 4 KB descriptor at source offset src_offset and destination offset dst_offset in their pages has three chunks.
  // With src_offset below dst_offset the first cut is the destination page end inside a source line, and the second
  // the source page end inside a destination line; the other way round the cuts come in the other order.
  function automatic desc_t follow_desc(int stream, int region, int point, int src_offset, int dst_offset,
                                        int unsigned length = PAGE);
    return make_desc(stream, src_at(region, stream) + longint'(point) * 'h8000 + src_offset,
                     dst_at(region, stream) + longint'(point) * 'h8000 + dst_offset, length);
  endfunction

  function automatic bit page_faulted(longint unsigned va, bit write);
    return fault_page.exists(page_key(va >> 12, write));
  endfunction

  // first byte of the first chunk at or after from whose source or destination page still faults, or the length
  function automatic int unsigned first_faulting(desc_t d, int unsigned from, output bit src_fault,
                                                 output bit dst_fault);
    span_q_t chunks;
    chunks = chunk_list(d);
    src_fault = 0;
    dst_fault = 0;
    foreach (chunks[i]) begin
      if (chunks[i].offset < from) continue;
      src_fault = page_faulted(d.src_va + chunks[i].offset, 0);
      dst_fault = page_faulted(d.dst_va + chunks[i].offset, 1);
      if (src_fault || dst_fault) return chunks[i].offset;
    end
    return d.length;
  endfunction

  // faults of this descriptor's pages that raised no request, so that later requests match their own responses
  function automatic void quiet_desc_faults(desc_t d);
    for (int i = 0; i < fault_log.size(); i++) begin
      if (fault_log[i].matched) continue;
      if (fault_log[i].write ? covers_page(d.dst_va, d.length, fault_log[i].vpn)
                             : covers_page(d.src_va, d.length, fault_log[i].vpn)) begin
        fault_log[i].matched = 1;
      end
    end
  endfunction

  // translation faults on following chunks

  // Each pause must come at the first chunk that needs a faulting page, with nothing at or after it written.
  // Firmware services the requested pages only, so a fault beyond the stop byte pauses the stream once more.
  task automatic follow_fault_stream(desc_rec r, string what);
    desc_t d;
    int unsigned stop;
    int unsigned resumed;
    int mark;
    int pauses;
    bit src_fault;
    bit dst_fault;
    d = r.d;
    resumed = 0;
    pauses = 0;
    forever begin
      stop = first_faulting(d, resumed, src_fault, dst_fault);
      if (stop >= d.length) break;
      mark = prq_log.size();
      wait_state(d.stream, STATE_PAUSED, 8000);
      pauses++;
      expect_status(d.stream, $sformatf("%s, pause %0d", what, pauses), STATE_PAUSED, 1, 1, 0, -1, 0, 1, 0, d.desc_id);
      check_ckpt(d.stream, r, stop, src_fault, dst_fault);
      expect_written(d, 0, stop, $sformatf("%s, before stop byte 0x%0h", what, stop));
      expect_unwritten(d, stop, d.length, $sformatf("%s, at and after stop byte 0x%0h", what, stop));
      for (int i = 0; i < prq_log.size(); i++) begin
        prq_t p;
        p = decode_prq(prq_log[i].data);
        if (p.kind == KIND_FAULT && p.stream == d.stream && p.desc_id == d.desc_id) begin
          fault_page.delete(page_key(p.address >> 12, p.write));
        end
      end
      quiet_desc_faults(d);
      if (first_faulting(d, resumed, src_fault, dst_fault) == stop) begin
        mismatch($sformatf("%s: no page request for the fault at stop byte 0x%0h", what, stop));
        break;
      end
      resumed = stop;
      cmd(OP_RESUME, d.stream);
    end
  endtask

  // variant bits: 0 source page 1 faults, 1 destination page 1 faults, 2 the destination response comes first
  task automatic follow_fault_case(int stream, int region, int point, int src_offset, int dst_offset, int variant,
                                   output desc_rec r);
    desc_t d;
    d = follow_desc(stream, region, point, src_offset, dst_offset);
    if (variant[0]) set_fault(d.src_va + PAGE, 0);
    if (variant[1]) set_fault(d.dst_va + PAGE, 1);
    if (variant[1:0] == 2'b11) begin
      if (variant[2]) delay_xlat(d.src_va + PAGE, 0, 12);
      else delay_xlat(d.dst_va + PAGE, 1, 12);
    end
    cmd(OP_ENABLE, stream);
    r = push_desc(d);
  endtask

  task automatic follow_fault_finish(desc_rec r, string what);
    follow_fault_stream(r, what);
    wait_streams_done('{int'(r.d.stream)}, 8000);
    expect_written(r.d, 0, r.d.length, $sformatf("%s, after RESUME", what));
    expect_settled(r.d.stream, $sformatf("%s, after RESUME", what));
  endtask

  // Offsets in the page for each variant; the low six bits always differ. Near offsets lie 1 to 63 bytes apart, so
  // that the middle chunk of a page is shorter than a line.
  function automatic int follow_src_offset(int variant, bit dst_cut_first, bit near = 0);
    int offsets[8] = '{'h124, 'h2E8, 'h405, 'h61F, 'h833, 'hA09, 'hC3C, 'hE11};
    if (near) return offsets[variant];
    return dst_cut_first ? offsets[variant] : offsets[variant] + 'h1D0;
  endfunction

  function automatic int follow_dst_offset(int variant, bit dst_cut_first, bit near = 0);
    int offsets[8] = '{'h17A, 'h351, 'h4A6, 'h6C2, 'h8D9, 'hAA0, 'hCE7, 'hEA8};
    int distances[8] = '{1, 63, 17, 40, 5, 33, 58, 26};
    if (near) begin
      return dst_cut_first ? follow_src_offset(variant, 1, 1) + distances[variant]
                           : follow_src_offset(variant, 0, 1) - distances[variant];
    end
    return dst_cut_first ? offsets[variant] + 'h100 : offsets[variant];
  endfunction

  task automatic test_follow_faults();
    desc_rec recs[16];
    int streams[16];
    int point;
    startup();
    rd_latency = 24;
    wr_latency = 30;
    xlat_latency = 6;
    point = 0;

    // one stream at a time: after RESUME the paused chunk is the next one read issue takes
    for (int order = 0; order < 2; order++) begin
      for (int variant = 1; variant < 8; variant++) begin
        int stream;
        desc_rec r;
        if (variant == 4 || variant == 5 || variant == 6) continue;
        stream = num_streams - 1 - (point % 4);
        follow_fault_case(stream, 60, point, follow_src_offset(variant, order == 0),
                          follow_dst_offset(variant, order == 0), variant, r);
        follow_fault_finish(r, $sformatf("follow faults, stream %0d alone, %s cut first, variant %0d", stream,
                                         order == 0 ? "destination" : "source", variant));
        xlat_extra.delete();
        point++;
      end
    end

    // eight streams at once, each with its own variant and offsets
    for (int order = 0; order < 2; order++) begin
      for (int i = 0; i < 8; i++) begin
        int variant;
        variant = (i % 4 == 0) ? 1 : (i % 4 == 1) ? 2 : (i % 4 == 2) ? 3 : 7;
        streams[i] = (num_streams / 2) - 4 + i + order * 4;
        follow_fault_case(streams[i], 61, order, follow_src_offset(i, order == 0), follow_dst_offset(i, order == 0),
                          variant, recs[i]);
      end
      follow_finished = 0;
      for (int i = 0; i < 8; i++) begin
        automatic int k = i;
        automatic int o = order;
        fork
          begin
            follow_fault_stream(recs[k], $sformatf("follow faults, stream %0d of eight, %s cut first", streams[k],
                                                 o == 0 ? "destination" : "source"));
            follow_finished++;
          end
        join_none
      end
      wait (follow_finished == 8);
      for (int i = 0; i < 8; i++) begin
        wait_streams_done('{streams[i]}, 8000);
        expect_written(recs[i].d, 0, recs[i].d.length, $sformatf("follow faults, stream %0d of eight, after RESUME",
                                                                 streams[i]));
        expect_settled(streams[i], "follow faults, eight streams");
      end
      xlat_extra.delete();
    end
    $display("follow faults: %0d page requests on %0d streams", prq_log.size(), num_streams);
  endtask

  // read errors on lines that following chunks share or start

  // The failing source line's first byte in the descriptor is carried to the destination, and every destination
  // line wholly before that byte's line must hold its data once ABORT has written the held lines.
  task automatic follow_error_case(int stream, int point, int src_offset, int dst_offset, int unsigned error_byte,
                                   string what);
    desc_t d;
    desc_rec r;
    int mark;
    int unsigned line_first;
    int unsigned defined;
    longint unsigned line_va;
    d = follow_desc(stream, 62, point, src_offset, dst_offset);
    line_va = (d.src_va + error_byte) & ~64'h3F;
    line_first = (line_va > d.src_va) ? int'(line_va - d.src_va) : 0;
    defined = int'(((d.dst_va + line_first) & ~64'h3F) > d.dst_va ? ((d.dst_va + line_first) & ~64'h3F) - d.dst_va : 0);
    rd_err_line[line_of(line_va)] = stream;
    mark = prq_log.size();
    cmd(OP_ENABLE, stream);
    r = push_desc(d, UNDEFINED);
    wait_prq(mark + 1, 8000);
    wait_quiet(48, 8000);
    if (rd_err_line.exists(line_of(line_va))) mismatch($sformatf("%s: source line at pa 0x%0h never read", what, line_of(line_va) * 64));
    expect_status(stream, what, STATE_ERROR, -1, 1, 1, KIND_READ_ERROR, 0, -1, -1);
    if (prq_log.size() != mark + 1) mismatch($sformatf("%s: %0d page requests, expected one", what, prq_log.size() - mark));
    else expect_prq(mark, KIND_READ_ERROR, stream, 0, 0, d.desc_id, 0);
    cmd(OP_ABORT, stream);
    wait_state(stream, STATE_IDLE, 8000);
    wait_quiet(48, 8000);
    expect_status(stream, $sformatf("%s, aborted", what), STATE_IDLE, 0, 0, 0, -1, 0, 0, 0, 0);
    expect_written(d, 0, defined, $sformatf("%s, before destination byte 0x%0h", what, defined));
    if (verbose) $display("%s: bytes 0 to 0x%0h defined, 0x%0h written", what, defined, count_written(d));
  endtask

  task automatic test_follow_errors();
    int stream;
    int point;
    int src_offset;
    int dst_offset;
    int unsigned cut;
    startup();
    rd_latency = 24;
    wr_latency = 30;
    xlat_latency = 6;
    point = 0;
    for (int variant = 0; variant < 8; variant++) begin
      stream = (3 * variant + 1) % num_streams;

      // destination cut first: the second chunk goes on in the source line of the cut
      src_offset = follow_src_offset(variant, 1);
      dst_offset = follow_dst_offset(variant, 1);
      cut = PAGE - dst_offset;
      follow_error_case(stream, point, src_offset, dst_offset, cut,
                        $sformatf("follow errors, variant %0d, line shared at the destination cut", variant));
      point++;
      follow_error_case(stream, point, src_offset, dst_offset, ((src_offset + cut) | 'h3F) + 1 - src_offset,
                        $sformatf("follow errors, variant %0d, first line read by the second chunk", variant));
      point++;

      // source cut first: the second chunk joins the destination line of the cut
      src_offset = follow_src_offset(variant, 0);
      dst_offset = follow_dst_offset(variant, 0);
      cut = PAGE - src_offset;
      follow_error_case(stream, point, src_offset, dst_offset, cut,
                        $sformatf("follow errors, variant %0d, first line of the second chunk", variant));
      point++;
      follow_error_case(stream, point, src_offset, dst_offset, PAGE - dst_offset,
                        $sformatf("follow errors, variant %0d, line shared at the third chunk's cut", variant));
      point++;
      follow_error_case(stream, point, src_offset, dst_offset, cut - 1,
                        $sformatf("follow errors, variant %0d, last line of the first chunk", variant));
      point++;
    end
    $display("follow errors: %0d error cases pass on %0d streams", point, num_streams);
  endtask

  // ABORT over the forming and issue of following chunks

  // A short descriptor runs ahead of the 4 KB one, so that the sweep starts before its chunks are formed.
  task automatic follow_abort_point(int stream, int point, int delay, bit dst_cut_first, output bit failed,
                                    input bit near = 0);
    desc_t lead;
    desc_t first;
    desc_t second;
    desc_t next;
    desc_rec r;
    status_t s;
    longint start;
    int errors_before;
    int xlat_mark;
    int read_mark;
    int write_mark;
    int stray;
    errors_before = errors;
    first = follow_desc(stream, 63, point, follow_src_offset(point % 8, dst_cut_first, near),
                        follow_dst_offset(point % 8, dst_cut_first, near));
    second = make_desc(stream, first.src_va + 'h2000, first.dst_va + 'h2000, 3000);
    next = make_desc(stream, first.src_va + 'h4000 + 'h15, first.dst_va + 'h4000 + 'h2B, 2000);
    lead = make_desc(stream, first.src_va + 'h6000 + 'h21, first.dst_va + 'h6000 + 'h5, 700);
    watch_vpn = lead.src_va >> 12;
    watch_cycle = -1;
    cmd(OP_ENABLE, stream);
    void'(push_desc(lead, PARTIAL));
    void'(push_desc(first, PARTIAL));
    r = push_desc(second, PARTIAL);
    wait_accepted(r);

    start = cyc;
    while (watch_cycle < 0 && cyc - start < 4000) @(posedge core_clk);
    if (watch_cycle < 0) begin
      mismatch($sformatf("follow abort: no translation request for source page 0x%0h", watch_vpn));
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
      mismatch($sformatf("follow abort: after ABORTING stream %0d status %s, expected IDLE with no queue and head 0",
                         stream, status_text(s)));
    end

    cmd(OP_ENABLE, stream);
    r = push_desc(next);
    wait_accepted(r);
    wait_streams_done('{stream}, 6000);

    stray = 0;
    for (int i = xlat_mark; i < port_xlats.size(); i++) begin
      if (!covers_page(port_xlats[i].write ? next.dst_va : next.src_va, next.length, port_xlats[i].vpn)) begin
        if (stray < 3) mismatch($sformatf("follow abort: translation of %s page 0x%0h after the ABORT, not a page of %s",
                                          port_xlats[i].write ? "destination" : "source", port_xlats[i].vpn, desc_text(next)));
        stray++;
      end
    end
    for (int i = read_mark; i < port_reads.size(); i++) begin
      for (int b = 0; b < port_reads[i].beats; b++) begin
        if (!covers_line(next.src_va, next.length, port_reads[i].line + b)) begin
          if (stray < 6) mismatch($sformatf("follow abort: read of pa 0x%0h after the ABORT, not a source line of %s",
                                            (port_reads[i].line + b) * 64, desc_text(next)));
          stray++;
        end
      end
    end
    for (int i = write_mark; i < port_writes.size(); i++) begin
      if (!covers_line(next.dst_va, next.length, port_writes[i].line)) begin
        if (stray < 9) mismatch($sformatf("follow abort: write of pa 0x%0h after the ABORT, not a destination line of %s",
                                          port_writes[i].line * 64, desc_text(next)));
        stray++;
      end
    end
    expect_written(next, 0, next.length, "follow abort, descriptor after the ABORT");
    expect_settled(stream, "follow abort");
    failed = errors != errors_before;
  endtask

  task automatic test_follow_abort();
    int passed;
    int points;
    bit failed;
    startup();
    rd_latency = 4;
    wr_latency = 4;
    xlat_latency = 4;
    port_log_on = 1;
    passed = 0;
    points = 0;
    for (int order = 0; order < 2; order++) begin
      for (int point = 0; point < 100; point++) begin
        points++;
        follow_abort_point(num_streams - 3 - order, order * 100 + point, point, order == 0, failed);
        if (failed) begin
          $display("follow abort: fails with ABORT written %0d cycles after the first source request, %s cut first",
                   point, order == 0 ? "destination" : "source");
          break;
        end
        passed++;
      end
      if (failed) break;
    end
    port_log_on = 0;
    $display("follow abort: %0d of %0d points pass on %0d streams", passed, points, num_streams);
  endtask

  // DISABLE with following chunks formed

  // After the DISABLE the stream writes exactly its chunks up to a chunk boundary, less a partial last line that it
  // holds, and at most four of them (three formed and one taken by read issue) had no source line read when it was
  // taken. A chunk requests both its translations within a few cycles of being formed, and the CMD write ends only
  // after the core has taken the command, so no translation request may follow the end of that write.
  task automatic follow_disable_point(int stream, int point, int delay, bit dst_cut_first, output int late_chunks,
                                      output bit failed, input bit near = 0);
    desc_t d;
    desc_rec r;
    status_t s;
    span_q_t chunks;
    longint start;
    longint disable_cycle;
    longint unsigned read_lines[longint unsigned];
    longint unsigned pages[longint unsigned];
    int errors_before;
    int xlat_mark;
    int unsigned done;
    int unsigned at_disable;
    int unread;
    errors_before = errors;
    d = follow_desc(stream, 64, point, follow_src_offset(point % 8, dst_cut_first, near),
                    follow_dst_offset(point % 8, dst_cut_first, near), 5 * PAGE);
    chunks = chunk_list(d);
    watch_vpn = d.src_va >> 12;
    watch_cycle = -1;
    cmd(OP_ENABLE, stream);
    r = push_desc(d);
    start = cyc;
    while (watch_cycle < 0 && cyc - start < 4000) @(posedge core_clk);
    while (cyc < watch_cycle + delay) @(posedge core_clk);
    cmd(OP_DISABLE, stream);
    disable_cycle = cyc;
    xlat_mark = port_xlats.size();
    foreach (port_reads[i]) begin
      for (int b = 0; b < port_reads[i].beats; b++) read_lines[port_reads[i].line + b] = 1;
    end
    at_disable = count_written(d);

    wait_quiet(64, 8000);
    done = 0;
    while (done < d.length && mem_written(pa_of(d.dst_va + done)) &&
           mem_read_byte(pa_of(d.dst_va + done)) == init_byte(pa_of(d.src_va + done))) done++;
    get_status(stream, s);
    if (s.enabled || s.state != STATE_RUN || s.queued != (done < d.length)) begin
      mismatch($sformatf("follow disable: stream %0d status %s after the DISABLE", stream, status_text(s)));
    end
    if (count_written(d) != done) mismatch($sformatf("follow disable: %0d bytes written, %0d of them from byte 0 on", count_written(d), done));

    late_chunks = 0;
    unread = 0;
    foreach (chunks[i]) begin
      bit any_read;
      int unsigned finish;
      if (chunks[i].offset >= done) break;
      pages[page_key((d.src_va + chunks[i].offset) >> 12, 0)] = 1;
      pages[page_key((d.dst_va + chunks[i].offset) >> 12, 1)] = 1;
      finish = chunks[i].offset + chunks[i].length;
      if (finish > done && (finish == d.length || d.dst_va + done != ((d.dst_va + finish) & ~64'h3F))) begin
        mismatch($sformatf("follow disable: chunk at byte 0x%0h only written up to byte 0x%0h", chunks[i].offset, done));
      end
      any_read = 0;
      for (int unsigned at = chunks[i].offset; at < chunks[i].offset + chunks[i].length; at += LINE) begin
        if (read_lines.exists(line_of(d.src_va + at))) any_read = 1;
      end
      if (read_lines.exists(line_of(d.src_va + chunks[i].offset + chunks[i].length - 1))) any_read = 1;
      if (!any_read) unread++;
      if (chunks[i].offset + chunks[i].length > at_disable) late_chunks++;
    end
    if (unread > 4) mismatch($sformatf("follow disable: %0d chunks with no line read at the DISABLE were issued after it", unread));
    if (port_xlats.size() > xlat_mark) begin
      mismatch($sformatf("follow disable: %0d translation requests after the DISABLE was taken, the first %0d cycles after it",
                         port_xlats.size() - xlat_mark, port_xlats[xlat_mark].cycle - disable_cycle));
    end
    for (int i = xlat_mark; i < port_xlats.size(); i++) begin
      if (!pages.exists(page_key(port_xlats[i].vpn, port_xlats[i].write))) begin
        mismatch($sformatf("follow disable: translation of %s page 0x%0h after the DISABLE, beyond the chunks issued",
                           port_xlats[i].write ? "destination" : "source", port_xlats[i].vpn));
      end
    end

    cmd(OP_ENABLE, stream);
    wait_streams_done('{stream}, 8000);
    expect_written(d, 0, d.length, "follow disable, after ENABLE");
    expect_settled(stream, "follow disable");
    failed = errors != errors_before;
  endtask

  task automatic test_follow_disable();
    int late_chunks;
    int most;
    int points;
    bit failed;
    startup();
    rd_latency = 40;
    wr_latency = 30;
    xlat_latency = 6;
    port_log_on = 1;
    most = 0;
    points = 0;
    for (int order = 0; order < 2; order++) begin
      for (int point = 0; point < 40; point++) begin
        points++;
        follow_disable_point(num_streams - 2, order * 40 + point, 3 * point, order == 0, late_chunks, failed);
        if (late_chunks > most) most = late_chunks;
        if (failed) begin
          $display("follow disable: fails with DISABLE written %0d cycles after the first source request", 3 * point);
          break;
        end
      end
      if (failed) break;
    end
    port_log_on = 0;
    $display("follow disable: %0d points, at most %0d chunks completed after the DISABLE on %0d streams", points, most,
             num_streams);
  endtask

  // following chunks shorter than a line

  // Without faults the source line shared at the cut is read once, since the middle chunk lies in it. A descriptor
  // that ends in the middle chunk's line is checked the same way.
  task automatic follow_near_clean(int stream, int point, int variant, bit dst_cut_first, int unsigned length,
                                   string what);
    desc_t d;
    desc_rec r;
    int reads[longint unsigned];
    int read_mark;
    int shown;
    d = follow_desc(stream, 65, point, follow_src_offset(variant, dst_cut_first, 1),
                    follow_dst_offset(variant, dst_cut_first, 1), length);
    read_mark = port_reads.size();
    cmd(OP_ENABLE, stream);
    r = push_desc(d);
    wait_streams_done('{stream}, 8000);
    wait_quiet(16, 8000);
    expect_written(d, 0, d.length, what);
    expect_settled(stream, what);
    for (int i = read_mark; i < port_reads.size(); i++) begin
      for (int b = 0; b < port_reads[i].beats; b++) begin
        if (reads.exists(port_reads[i].line + b)) reads[port_reads[i].line + b]++;
        else reads[port_reads[i].line + b] = 1;
      end
    end
    shown = 0;
    for (longint unsigned at = d.src_va & ~64'h3F; at < d.src_va + d.length; at += LINE) begin
      int count;
      count = reads.exists(line_of(at)) ? reads[line_of(at)] : 0;
      if (count != 1 && shown < 3) begin
        mismatch($sformatf("%s: source line at byte 0x%0h of %s read %0d times", what,
                           at > d.src_va ? at - d.src_va : 0, desc_text(d), count));
        shown++;
      end
      reads.delete(line_of(at));
    end
    if (reads.size() > 0) mismatch($sformatf("%s: %0d lines read outside %s", what, reads.size(), desc_text(d)));
  endtask

  task automatic test_follow_near();
    desc_rec recs[16];
    int streams[16];
    int distances[8] = '{1, 63, 17, 40, 5, 33, 58, 26};
    int point;
    int errors_before;
    int passed;
    int points;
    int late_chunks;
    int most;
    bit failed;
    startup();
    port_log_on = 1;

    // whole pages and descriptors that end in the middle chunk
    rd_latency = 24;
    wr_latency = 30;
    xlat_latency = 6;
    errors_before = errors;
    points = 0;
    for (int order = 0; order < 2; order++) begin
      for (int variant = 0; variant < 8; variant++) begin
        int unsigned cut;
        string order_text;
        order_text = order == 0 ? "destination" : "source";
        cut = PAGE - (order == 0 ? follow_dst_offset(variant, 1, 1) : follow_src_offset(variant, 0, 1));
        follow_near_clean(variant % num_streams, points, variant, order == 0, PAGE,
                          $sformatf("follow near clean, %s cut first, variant %0d", order_text, variant));
        points++;
        follow_near_clean(variant % num_streams, points, variant, order == 0, cut + 1 + (distances[variant] - 1) / 2,
                          $sformatf("follow near clean, %s cut first, variant %0d, ending in the middle chunk",
                                    order_text, variant));
        points++;
      end
    end
    if (errors != errors_before) mismatch("follow near clean: a page without faults fails");
    $display("follow near clean: %0d descriptors pass on %0d streams", points, num_streams);

    // translation faults on the second and third chunks, one stream at a time and then eight at once
    errors_before = errors;
    point = 0;
    for (int order = 0; order < 2; order++) begin
      for (int variant = 1; variant < 8; variant++) begin
        int stream;
        desc_rec r;
        if (variant == 4 || variant == 5 || variant == 6) continue;
        stream = num_streams - 1 - (point % 4);
        follow_fault_case(stream, 60, point, follow_src_offset(variant, order == 0, 1),
                          follow_dst_offset(variant, order == 0, 1), variant, r);
        follow_fault_finish(r, $sformatf("follow near faults, stream %0d alone, %s cut first, variant %0d", stream,
                                         order == 0 ? "destination" : "source", variant));
        xlat_extra.delete();
        point++;
      end
    end
    for (int order = 0; order < 2; order++) begin
      for (int i = 0; i < 8; i++) begin
        int variant;
        variant = (i % 4 == 0) ? 1 : (i % 4 == 1) ? 2 : (i % 4 == 2) ? 3 : 7;
        streams[i] = (num_streams / 2) - 4 + i + order * 4;
        follow_fault_case(streams[i], 61, order, follow_src_offset(i, order == 0, 1),
                          follow_dst_offset(i, order == 0, 1), variant, recs[i]);
      end
      follow_finished = 0;
      for (int i = 0; i < 8; i++) begin
        automatic int k = i;
        automatic int o = order;
        fork
          begin
            follow_fault_stream(recs[k], $sformatf("follow near faults, stream %0d of eight, %s cut first", streams[k],
                                                 o == 0 ? "destination" : "source"));
            follow_finished++;
          end
        join_none
      end
      wait (follow_finished == 8);
      for (int i = 0; i < 8; i++) begin
        wait_streams_done('{streams[i]}, 8000);
        expect_written(recs[i].d, 0, recs[i].d.length,
                       $sformatf("follow near faults, stream %0d of eight, after RESUME", streams[i]));
        expect_settled(streams[i], "follow near faults, eight streams");
      end
      xlat_extra.delete();
    end
    if (errors != errors_before) mismatch("follow near faults: a fault case fails");
    $display("follow near faults: %0d page requests on %0d streams", prq_log.size(), num_streams);

    // read errors on the source line that the middle chunk takes again, and on the lines beside it
    errors_before = errors;
    point = 0;
    for (int variant = 0; variant < 8; variant++) begin
      int stream;
      int src_offset;
      int dst_offset;
      stream = (3 * variant + 1) % num_streams;
      src_offset = follow_src_offset(variant, 1, 1);
      dst_offset = follow_dst_offset(variant, 1, 1);
      follow_error_case(stream, point, src_offset, dst_offset, PAGE - dst_offset,
                        $sformatf("follow near errors, variant %0d, line shared at the destination cut", variant));
      point++;
      follow_error_case(stream, point, src_offset, dst_offset, PAGE - src_offset,
                        $sformatf("follow near errors, variant %0d, first line of the third chunk", variant));
      point++;
      src_offset = follow_src_offset(variant, 0, 1);
      dst_offset = follow_dst_offset(variant, 0, 1);
      follow_error_case(stream, point, src_offset, dst_offset, PAGE - src_offset,
                        $sformatf("follow near errors, variant %0d, line of the middle chunk", variant));
      point++;
      follow_error_case(stream, point, src_offset, dst_offset, PAGE - src_offset - 1,
                        $sformatf("follow near errors, variant %0d, last line of the first chunk", variant));
      point++;
    end
    if (errors != errors_before) mismatch("follow near errors: an error case fails");
    $display("follow near errors: %0d error cases pass on %0d streams", point, num_streams);

    // ABORT over the forming and issue of the three chunks
    rd_latency = 4;
    wr_latency = 4;
    xlat_latency = 4;
    passed = 0;
    points = 0;
    failed = 0;
    for (int order = 0; order < 2 && !failed; order++) begin
      for (int delay = 0; delay < 120; delay++) begin
        points++;
        follow_abort_point(num_streams - 3 - order, order * 120 + delay, delay, order == 0, failed, 1);
        if (failed) begin
          mismatch($sformatf("follow near abort: fails with ABORT written %0d cycles after the first source request, %s cut first",
                             delay, order == 0 ? "destination" : "source"));
          break;
        end
        passed++;
      end
    end
    $display("follow near abort: %0d of %0d points pass on %0d streams", passed, points, num_streams);

    // DISABLE with short following chunks formed
    rd_latency = 40;
    wr_latency = 30;
    xlat_latency = 6;
    most = 0;
    points = 0;
    failed = 0;
    for (int order = 0; order < 2 && !failed; order++) begin
      for (int step = 0; step < 40; step++) begin
        points++;
        follow_disable_point(num_streams - 2, order * 40 + step, 3 * step, order == 0, late_chunks, failed, 1);
        if (late_chunks > most) most = late_chunks;
        if (failed) begin
          mismatch($sformatf("follow near disable: fails with DISABLE written %0d cycles after the first source request, %s cut first",
                             3 * step, order == 0 ? "destination" : "source"));
          break;
        end
      end
    end
    $display("follow near disable: %0d points, at most %0d chunks completed after the DISABLE on %0d streams", points,
             most, num_streams);
    port_log_on = 0;
  endtask
