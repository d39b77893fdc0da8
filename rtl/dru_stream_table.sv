module dru_stream_table
  import dru_pkg::*;
#(
  parameter int NUM_STREAMS = 32
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // commands from the control registers
  input  logic                                  cmd_valid,
  output logic                                  cmd_ready,
  input  logic [2:0]                            cmd_op,
  input  logic [STREAM_BITS-1:0]                cmd_stream,

  // status reads
  input  logic                                  stat_valid,
  input  logic [7:0]                            stat_addr,
  input  logic [STREAM_BITS-1:0]                stat_stream,
  output logic                                  stat_rsp_valid,
  output logic [31:0]                           stat_rsp_data,

  // intake
  input  logic                                  push_valid,
  input  logic [STREAM_BITS-1:0]                push_stream,
  input  logic [15:0]                           push_desc_id,
  input  logic                                  bad_desc,

  // splitter
  input  logic                                  alloc_valid,
  input  logic [STREAM_BITS-1:0]                alloc_stream,
  input  logic [31:0]                           alloc_issue_offset,
  input  logic                                  alloc_last,
  input  logic                                  zero_valid,
  input  logic [STREAM_BITS-1:0]                zero_stream,
  input  logic                                  head_id_valid,
  input  logic [STREAM_BITS-1:0]                head_id_stream,
  input  logic [15:0]                           head_id,

  // chunk table
  input  logic                                  pop_valid,
  input  logic [STREAM_BITS-1:0]                pop_stream,
  input  logic                                  pop_dispatched,
  input  logic                                  pop_last,

  // aligner and write side
  input  logic                                  done_valid,
  input  logic                                  done_two,
  input  logic [STREAM_BITS-1:0]                done_stream,
  input  logic [NUM_STREAMS-1:0]                wr_busy,
  input  logic                                  rd_err_valid,
  input  logic [STREAM_BITS-1:0]                rd_err_stream,
  input  logic                                  wr_err_valid,
  input  logic [STREAM_BITS-1:0]                wr_err_stream,

  // fault handler
  input  logic                                  stop_write_valid,
  input  logic [STREAM_BITS-1:0]                stop_write_stream,
  input  logic                                  stop_write_lower,
  input  logic [31:0]                           stop_write_offset,
  input  logic [1:0]                            stop_write_side,
  output logic [NUM_STREAMS-1:0]                kill,
  output logic [NUM_STREAMS-1:0]                running,
  output logic [NUM_STREAMS-1:0]                error_raise,
  output logic [NUM_STREAMS-1:0][1:0]           error_raise_kind,
  input  logic [NUM_STREAMS-1:0]                request_waiting,

  // held lines
  output logic                                  flush_valid,
  input  logic                                  flush_ready,
  output logic [STREAM_BITS-1:0]                flush_stream,

  // checkpoint store
  output logic                                  count_write_valid,
  output logic [$clog2(NUM_STREAMS)-1:0]        count_write_stream,
  output logic [31:0]                           count_write_data,
  output logic                                  count_read_valid,
  output logic                                  dptr_read_valid,
  output logic                                  poff_read_valid,
  output logic [$clog2(NUM_STREAMS)-1:0]        read_stream,
  input  logic [31:0]                           count_read_data,
  input  logic [17:0]                           dptr_read_data,
  input  logic [25:0]                           poff_read_data,

  // per-stream views
  output logic [NUM_STREAMS-1:0][2:0]           stream_state,
  output logic [NUM_STREAMS-1:0][2:0]           queue_count,
  output logic [NUM_STREAMS-1:0][1:0]           queue_head,
  output logic [NUM_STREAMS-1:0][31:0]          issue_offset,
  output logic [NUM_STREAMS-1:0]                issue_fresh,
  output logic [NUM_STREAMS-1:0]                stop_valid,
  output logic [NUM_STREAMS-1:0][31:0]          stop_offset,
  output logic [NUM_STREAMS-1:0][1:0]           stop_side,
  output logic [NUM_STREAMS-1:0][15:0]          head_desc_id,
  output logic [NUM_STREAMS-1:0]                eligible,
  output logic [NUM_STREAMS-1:0]                followable,
  output logic [NUM_STREAMS-1:0]                refresh,

  // announcements of the data register loads: a chunk being formed, a checked fault, a descriptor's last row
  input  logic                                  split_pending,
  input  logic                                  stop_pending,
  input  logic                                  push_pending,
  output logic                                  busy
);

  localparam int STREAM_INDEX_BITS = $clog2(NUM_STREAMS);

  typedef enum logic [1:0] {
    RESUME_IDLE,
    RESUME_READ,
    RESUME_APPLY
  } resume_phase_t;

  typedef enum logic [1:0] {
    STATUS_IDLE,
    STATUS_DECODE,
    STATUS_MACRO
  } status_phase_t;

  // per-stream registers
  logic [NUM_STREAMS-1:0]                enabled;
  logic [NUM_STREAMS-1:0][7:0]           inflight;
  logic [NUM_STREAMS-1:0][1:0]           table_count;
  logic [NUM_STREAMS-1:0]                last_formed;
  logic [NUM_STREAMS-1:0]                resume_pending;
  logic [NUM_STREAMS-1:0]                error;
  logic [NUM_STREAMS-1:0][1:0]           error_kind;
  logic [NUM_STREAMS-1:0]                id_stale;
  logic [NUM_STREAMS-1:0]                flush_pending;
  logic [NUM_STREAMS-1:0]                abort_reflush;
  logic [NUM_STREAMS-1:0]                reflush_armed;

  // registered inputs
  logic                                  command_valid;
  logic [2:0]                            command_op;
  logic [STREAM_BITS-1:0]                command_stream;
  logic                                  read_error_valid;
  logic [STREAM_BITS-1:0]                read_error_stream;
  logic                                  write_error_valid;
  logic [STREAM_BITS-1:0]                write_error_stream;
  logic                                  pop_event;
  logic [STREAM_BITS-1:0]                pop_event_stream;
  logic                                  pop_event_dispatched;
  logic                                  pop_event_last;
  logic                                  done_event;
  logic                                  done_event_two;
  logic                                  done_late_two;
  logic [NUM_STREAMS-1:0]                done_second;
  logic [STREAM_BITS-1:0]                done_event_stream;
  logic                                  done_late;
  logic [STREAM_BITS-1:0]                done_late_stream;
  logic [NUM_STREAMS-1:0]                write_busy;
  logic [NUM_STREAMS-1:0]                kill_next;

  // per-stream events
  logic                                  cmd_take;
  logic [NUM_STREAMS-1:0]                enable_cmd;
  logic [NUM_STREAMS-1:0]                disable_cmd;
  logic [NUM_STREAMS-1:0]                resume_cmd;
  logic [NUM_STREAMS-1:0]                flush_cmd;
  logic [NUM_STREAMS-1:0]                abort_cmd;
  logic [NUM_STREAMS-1:0]                push;
  logic [NUM_STREAMS-1:0]                advance;
  logic [NUM_STREAMS-1:0]                alloc;
  logic [NUM_STREAMS-1:0]                pop;
  logic [NUM_STREAMS-1:0]                dispatch;
  logic [NUM_STREAMS-1:0]                done;
  logic [NUM_STREAMS-1:0]                stop_write;
  logic [NUM_STREAMS-1:0]                error_take;
  logic [NUM_STREAMS-1:0]                head_id_write;
  logic [NUM_STREAMS-1:0]                push_to_head;
  logic [NUM_STREAMS-1:0]                flush_busy;
  logic [NUM_STREAMS-1:0]                drained;
  logic [NUM_STREAMS-1:0]                start_stopping;
  logic [NUM_STREAMS-1:0]                pause_ready;
  logic [NUM_STREAMS-1:0]                pause_grant;
  logic [NUM_STREAMS-1:0]                resume_ready;
  logic [NUM_STREAMS-1:0]                resume_apply;
  logic [NUM_STREAMS-1:0]                flush_take;
  logic [NUM_STREAMS-1:0]                active;

  // next values
  logic [NUM_STREAMS-1:0][2:0]           state_next;
  logic [NUM_STREAMS-1:0]                enabled_next;
  logic [NUM_STREAMS-1:0][2:0]           count_next;
  logic [NUM_STREAMS-1:0][1:0]           head_next;
  logic [NUM_STREAMS-1:0][7:0]           inflight_next;
  logic [NUM_STREAMS-1:0][1:0]           table_count_next;
  logic [NUM_STREAMS-1:0][1:0]           stop_side_next;
  logic [31:0]                           issue_bus;

  // pause, resume, flush and status machines
  logic                                  pause_found;
  logic [STREAM_INDEX_BITS-1:0]          pause_index;
  logic                                  pause_valid;
  logic [STREAM_INDEX_BITS-1:0]          pause_stream;
  logic                                  resume_found;
  logic [STREAM_INDEX_BITS-1:0]          resume_index;
  resume_phase_t                         resume_phase;
  logic [STREAM_INDEX_BITS-1:0]          resume_stream;
  logic [31:0]                           resume_offset;
  logic                                  resume_start;
  logic                                  resume_apply_any;
  logic                                  flush_found;
  logic [STREAM_INDEX_BITS-1:0]          flush_index;
  logic                                  flush_load;
  logic                                  flush_handshake;
  logic [STREAM_BITS-1:0]                flush_handshake_stream;
  status_phase_t                         status_phase;
  logic [7:0]                            status_addr;
  logic [STREAM_BITS-1:0]                status_stream;
  logic                                  status_in_range;
  logic [STREAM_INDEX_BITS-1:0]          status_index;
  logic                                  status_macro;
  logic [31:0]                           status_word;
  logic                                  core_busy;

  // commands, errors, pops and done pulses are registered before they act, to keep the per-stream counters short
  // A done pulse takes a second register, so that a chunk leaves inflight in the cycle in which write_busy first
  // shows its last line, three cycles after the aligner sends it. With one register a stream could drain while
  // that line was still on its way to the write queue.
  assign cmd_take = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_ready <= 1'b0;
      command_valid <= 1'b0;
      read_error_valid <= 1'b0;
      write_error_valid <= 1'b0;
      pop_event <= 1'b0;
      done_event <= 1'b0;
      done_late <= 1'b0;
      write_busy <= '0;
      kill <= '0;
    end else begin
      cmd_ready <= 1'b1;
      command_valid <= cmd_take;
      read_error_valid <= rd_err_valid;
      write_error_valid <= wr_err_valid;
      pop_event <= pop_valid;
      done_event <= done_valid;
      done_late <= done_event;
      write_busy <= wr_busy;
      kill <= kill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_take) begin
      command_op <= cmd_op;
      command_stream <= cmd_stream;
    end
    if (rd_err_valid) begin
      read_error_stream <= rd_err_stream;
    end
    if (wr_err_valid) begin
      write_error_stream <= wr_err_stream;
    end
    if (pop_valid) begin
      pop_event_stream <= pop_stream;
      pop_event_dispatched <= pop_dispatched;
      pop_event_last <= pop_last;
    end
    if (done_valid) begin
      done_event_stream <= done_stream;
      done_event_two <= done_two;
    end
    if (done_event) begin
      done_late_stream <= done_event_stream;
      done_late_two <= done_event_two;
    end
  end

  // events by stream
  always_comb begin
    for (int i = 0; i < NUM_STREAMS; i++) begin
      enable_cmd[i] = command_valid & (command_stream == i[STREAM_BITS-1:0]) & (command_op == CMD_ENABLE);
      disable_cmd[i] = command_valid & (command_stream == i[STREAM_BITS-1:0]) & (command_op == CMD_DISABLE);
      resume_cmd[i] = command_valid & (command_stream == i[STREAM_BITS-1:0]) & (command_op == CMD_RESUME);
      flush_cmd[i] = command_valid & (command_stream == i[STREAM_BITS-1:0]) & (command_op == CMD_FLUSH);
      abort_cmd[i] = command_valid & (command_stream == i[STREAM_BITS-1:0]) & (command_op == CMD_ABORT);
      push[i] = push_valid & (push_stream == i[STREAM_BITS-1:0]);
      // a pop that arrives while the stream is ABORTING belongs to a descriptor that the ABORT discarded, since the
      // chunk table drops the stream's entries only from the second cycle after it
      advance[i] = ((pop_event & pop_event_dispatched & pop_event_last & (pop_event_stream == i[STREAM_BITS-1:0])) | (zero_valid & (zero_stream == i[STREAM_BITS-1:0])))
                 & (stream_state[i] != ST_ABORTING);
      alloc[i] = alloc_valid & (alloc_stream == i[STREAM_BITS-1:0]);
      pop[i] = pop_event & (pop_event_stream == i[STREAM_BITS-1:0]);
      dispatch[i] = pop[i] & pop_event_dispatched;
      done[i] = done_late & (done_late_stream == i[STREAM_BITS-1:0]);
      done_second[i] = done[i] & done_late_two;
      stop_write[i] = stop_write_valid & (stop_write_stream == i[STREAM_BITS-1:0]) & ~abort_cmd[i];
      active[i] = (stream_state[i] == ST_RUN) | (stream_state[i] == ST_STOPPING) | (stream_state[i] == ST_PAUSED);
      error_take[i] = ((read_error_valid & (read_error_stream == i[STREAM_BITS-1:0])) | (write_error_valid & (write_error_stream == i[STREAM_BITS-1:0]))) & active[i] & ~abort_cmd[i];
      head_id_write[i] = head_id_valid & (head_id_stream == i[STREAM_BITS-1:0]);
      error_raise[i] = error_take[i];
      error_raise_kind[i] = (read_error_valid & (read_error_stream == i[STREAM_BITS-1:0])) ? PRQ_READ_ERROR : PRQ_WRITE_ERROR;
      kill_next[i] = abort_cmd[i] | error_take[i];
    end
  end

  // drain conditions
  always_comb begin
    for (int i = 0; i < NUM_STREAMS; i++) begin
      flush_busy[i] = flush_pending[i] | (flush_valid & (flush_stream == i[STREAM_BITS-1:0])) | (flush_handshake & (flush_handshake_stream == i[STREAM_BITS-1:0]));
      drained[i] = (inflight[i] == 8'd0) & ~flush_busy[i] & ~write_busy[i];
      start_stopping[i] = (stream_state[i] == ST_RUN) & stop_valid[i] & (table_count[i] == 2'd0) & (inflight[i] == 8'd0) & ~error_take[i];
      pause_ready[i] = (stream_state[i] == ST_STOPPING) & drained[i];
      resume_ready[i] = (stream_state[i] == ST_PAUSED) & resume_pending[i] & (inflight[i] == 8'd0) & ~write_busy[i];
      // a chunk in flight at or after the ABORT can leave a partial line held after the first flush, so the stream
      // flushes once more when its chunks are done. only such a chunk arms it, because a flush's own pending state
      // also shows in write_busy.
      abort_reflush[i] = (stream_state[i] == ST_ABORTING) & reflush_armed[i] & (inflight[i] == 8'd0) & (table_count[i] == 2'd0) & ~flush_busy[i] & write_busy[i];
      running[i] = (stream_state[i] == ST_RUN) | (stream_state[i] == ST_STOPPING);
    end
  end

  // one pause per cycle, lowest stream first
  always_comb begin
    pause_found = 1'b0;
    pause_index = '0;
    for (int i = NUM_STREAMS - 1; i >= 0; i--) begin
      if (pause_ready[i]) begin
        pause_found = 1'b1;
        pause_index = i[STREAM_INDEX_BITS-1:0];
      end
    end
  end

  // the choice is registered and checked again, so the checkpoint write starts from a register
  always_ff @(posedge clk) begin
    if (rst) begin
      pause_valid <= 1'b0;
    end else begin
      pause_valid <= pause_found & ~pause_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pause_found & ~pause_valid) begin
      pause_stream <= pause_index;
    end
  end

  always_comb begin
    for (int i = 0; i < NUM_STREAMS; i++) begin
      pause_grant[i] = pause_valid & (pause_stream == i[STREAM_INDEX_BITS-1:0]) & (stream_state[i] == ST_STOPPING) & ~error_take[i] & ~abort_cmd[i];
    end
  end

  // checkpoint count written at pause
  assign count_write_valid = pause_grant != '0;
  assign count_write_stream = pause_stream;
  assign count_write_data = stop_offset[pause_stream];

  // resume: read the checkpointed count, then apply it in a cycle without an allocation
  always_comb begin
    resume_found = 1'b0;
    resume_index = '0;
    for (int i = NUM_STREAMS - 1; i >= 0; i--) begin
      if (resume_ready[i]) begin
        resume_found = 1'b1;
        resume_index = i[STREAM_INDEX_BITS-1:0];
      end
    end
  end

  assign resume_start = (resume_phase == RESUME_IDLE) & resume_found & ~status_macro;
  assign resume_apply_any = (resume_phase == RESUME_APPLY) & ~alloc_valid;

  always_comb begin
    for (int i = 0; i < NUM_STREAMS; i++) begin
      resume_apply[i] = resume_apply_any & (resume_stream == i[STREAM_INDEX_BITS-1:0]) & (stream_state[i] == ST_PAUSED) & resume_pending[i] & ~abort_cmd[i] & ~error_take[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      resume_phase <= RESUME_IDLE;
    end else begin
      case (resume_phase)
        RESUME_IDLE: begin
          if (resume_start) begin
            resume_phase <= RESUME_READ;
          end
        end
        RESUME_READ: begin
          resume_phase <= RESUME_APPLY;
        end
        default: begin
          if (resume_apply_any) begin
            resume_phase <= RESUME_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (resume_start) begin
      resume_stream <= resume_index;
    end
  end

  always_ff @(posedge clk) begin
    if (resume_phase == RESUME_READ) begin
      resume_offset <= count_read_data;
    end
  end

  // issue offset data, one writer per cycle
  assign issue_bus = resume_apply_any ? resume_offset : alloc_issue_offset;

  // flush requests to the held lines
  always_comb begin
    flush_found = 1'b0;
    flush_index = '0;
    for (int i = NUM_STREAMS - 1; i >= 0; i--) begin
      if (flush_pending[i]) begin
        flush_found = 1'b1;
        flush_index = i[STREAM_INDEX_BITS-1:0];
      end
    end
  end

  assign flush_load = flush_found & (~flush_valid | flush_ready);

  always_comb begin
    for (int i = 0; i < NUM_STREAMS; i++) begin
      flush_take[i] = flush_load & (flush_index == i[STREAM_INDEX_BITS-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_valid <= 1'b0;
      flush_handshake <= 1'b0;
    end else begin
      if (flush_load) begin
        flush_valid <= 1'b1;
      end else if (flush_ready) begin
        flush_valid <= 1'b0;
      end
      flush_handshake <= flush_valid & flush_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (flush_load) begin
      flush_stream <= STREAM_BITS'(flush_index);
    end
    if (flush_valid & flush_ready) begin
      flush_handshake_stream <= flush_stream;
    end
  end

  // next state of each stream
  always_comb begin
    for (int i = 0; i < NUM_STREAMS; i++) begin
      enabled_next[i] = enabled[i];
      if (enable_cmd[i]) begin
        enabled_next[i] = 1'b1;
      end
      if (disable_cmd[i] | abort_cmd[i]) begin
        enabled_next[i] = 1'b0;
      end

      state_next[i] = stream_state[i];
      case (stream_state[i])
        ST_IDLE: begin
          if (enabled_next[i]) begin
            state_next[i] = ST_RUN;
          end
        end
        ST_RUN: begin
          if (error_take[i]) begin
            state_next[i] = ST_ERROR;
          end else if (start_stopping[i]) begin
            state_next[i] = ST_STOPPING;
          end
        end
        ST_STOPPING: begin
          if (error_take[i]) begin
            state_next[i] = ST_ERROR;
          end else if (pause_grant[i]) begin
            state_next[i] = ST_PAUSED;
          end
        end
        ST_PAUSED: begin
          if (error_take[i]) begin
            state_next[i] = ST_ERROR;
          end else if (resume_apply[i]) begin
            state_next[i] = ST_RUN;
          end
        end
        ST_ABORTING: begin
          if (drained[i] & (table_count[i] == 2'd0) & ~request_waiting[i]) begin
            state_next[i] = enabled[i] ? ST_RUN : ST_IDLE;
          end
        end
        default: begin
        end
      endcase
      if (abort_cmd[i]) begin
        state_next[i] = ST_ABORTING;
      end

      // queue: an abort discards the queued descriptors and keeps the tail in place
      push_to_head[i] = push[i] & (abort_cmd[i] | (queue_count[i] == {2'd0, advance[i]}));
      if (abort_cmd[i]) begin
        count_next[i] = {2'd0, push[i]};
        head_next[i] = queue_head[i] + queue_count[i][1:0];
      end else begin
        count_next[i] = queue_count[i] + {2'd0, push[i]} - {2'd0, advance[i]};
        head_next[i] = queue_head[i] + {1'b0, advance[i]};
      end

      inflight_next[i] = inflight[i] + {7'd0, dispatch[i]} - {7'd0, done[i]} - {7'd0, done_second[i]};
      table_count_next[i] = alloc[i] ? table_count[i] + 2'd1 : table_count[i] - 2'd1;

      if (stop_write_lower) begin
        stop_side_next[i] = stop_write_side;
      end else begin
        stop_side_next[i] = stop_side[i] | stop_write_side;
      end
    end
  end

  // per-stream registers with their own enables
  always_ff @(posedge clk) begin
    for (int i = 0; i < NUM_STREAMS; i++) begin
      if (rst) begin
        stream_state[i] <= ST_IDLE;
        enabled[i] <= 1'b0;
        queue_count[i] <= '0;
        queue_head[i] <= '0;
        inflight[i] <= '0;
        table_count[i] <= '0;
        issue_fresh[i] <= 1'b1;
        last_formed[i] <= 1'b0;
        stop_valid[i] <= 1'b0;
        stop_side[i] <= '0;
        resume_pending[i] <= 1'b0;
        error[i] <= 1'b0;
        error_kind[i] <= '0;
        id_stale[i] <= 1'b0;
        flush_pending[i] <= 1'b0;
        reflush_armed[i] <= 1'b0;
      end else begin
        if (state_next[i] != stream_state[i]) begin
          stream_state[i] <= state_next[i];
        end
        if (enable_cmd[i] | disable_cmd[i] | abort_cmd[i]) begin
          enabled[i] <= enabled_next[i];
        end
        if (push[i] | advance[i] | abort_cmd[i]) begin
          queue_count[i] <= count_next[i];
          queue_head[i] <= head_next[i];
        end
        if (dispatch[i] | done[i]) begin
          inflight[i] <= inflight_next[i];
        end
        if (alloc[i] ^ pop[i]) begin
          table_count[i] <= table_count_next[i];
        end
        if (advance[i] | abort_cmd[i]) begin
          issue_fresh[i] <= 1'b1;
        end else if (alloc[i] | resume_apply[i]) begin
          issue_fresh[i] <= 1'b0;
        end
        if (advance[i] | abort_cmd[i] | resume_apply[i]) begin
          last_formed[i] <= 1'b0;
        end else if (alloc[i] & alloc_last) begin
          last_formed[i] <= 1'b1;
        end
        if (abort_cmd[i] | resume_apply[i]) begin
          stop_valid[i] <= 1'b0;
          stop_side[i] <= '0;
        end else if (stop_write[i]) begin
          stop_valid[i] <= 1'b1;
          stop_side[i] <= stop_side_next[i];
        end
        if (abort_cmd[i] | resume_apply[i]) begin
          resume_pending[i] <= 1'b0;
        end else if (resume_cmd[i] & stop_valid[i]) begin
          resume_pending[i] <= 1'b1;
        end
        if (abort_cmd[i]) begin
          error[i] <= 1'b0;
          error_kind[i] <= '0;
        end else if (error_take[i]) begin
          error[i] <= 1'b1;
          error_kind[i] <= error_raise_kind[i];
        end
        if (abort_cmd[i] | push_to_head[i] | head_id_write[i]) begin
          id_stale[i] <= 1'b0;
        end else if (advance[i] & (queue_count[i] > 3'd1)) begin
          id_stale[i] <= 1'b1;
        end
        if (flush_cmd[i] | abort_cmd[i] | (start_stopping[i] & ~abort_cmd[i]) | abort_reflush[i]) begin
          flush_pending[i] <= 1'b1;
        end else if (flush_take[i]) begin
          flush_pending[i] <= 1'b0;
        end
        // second abort flush, armed by a chunk in flight
        if (abort_cmd[i]) begin
          reflush_armed[i] <= inflight[i] != 8'd0;
        end else if (abort_reflush[i]) begin
          reflush_armed[i] <= 1'b0;
        end else if ((stream_state[i] == ST_ABORTING) & (inflight[i] != 8'd0)) begin
          reflush_armed[i] <= 1'b1;
        end
      end
    end
  end

  // per-stream data registers, no reset, on a gate of their own
  logic data_clk;

  dru_clock_gate u_data_gate (
    .clk(clk),
    .enable(split_pending | stop_pending | push_pending | (resume_phase == RESUME_APPLY)),
    .test_enable(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    for (int i = 0; i < NUM_STREAMS; i++) begin
      if (alloc[i] | resume_apply[i]) begin
        issue_offset[i] <= issue_bus;
      end
      if (stop_write[i] & stop_write_lower) begin
        stop_offset[i] <= stop_write_offset;
      end
      if (push_to_head[i]) begin
        head_desc_id[i] <= push_desc_id;
      end else if (head_id_write[i]) begin
        head_desc_id[i] <= head_id;
      end
    end
  end

  // work the scheduler may pick
  always_comb begin
    for (int i = 0; i < NUM_STREAMS; i++) begin
      eligible[i] = enabled[i] & (stream_state[i] == ST_RUN) & (queue_count[i] != 3'd0) & ~table_count[i][1] & ~stop_valid[i] & ~last_formed[i];
      followable[i] = enabled[i] & (stream_state[i] == ST_RUN) & (queue_count[i] != 3'd0) & (table_count[i] != 2'd3) & ~stop_valid[i] & ~last_formed[i];
      refresh[i] = id_stale[i] & ~last_formed[i];
    end
  end

  // status reads
  assign status_in_range = {27'd0, status_stream} < NUM_STREAMS;
  assign status_index = status_stream[STREAM_INDEX_BITS-1:0];
  assign status_macro = (status_phase == STATUS_DECODE) & status_in_range & ((status_addr == REG_CKPT_COUNT) | (status_addr == REG_CKPT_DPTR) | (status_addr == REG_CKPT_POFF));

  always_comb begin
    core_busy = 1'b0;
    for (int i = 0; i < NUM_STREAMS; i++) begin
      core_busy = core_busy | (enabled[i] & (queue_count[i] != 3'd0) & (stream_state[i] == ST_RUN)) | (inflight[i] != 8'd0) | (table_count[i] != 2'd0) | wr_busy[i] | (stream_state[i] == ST_STOPPING) | (stream_state[i] == ST_ABORTING);
    end
  end

  always_comb begin
    status_word = '0;
    case (status_addr)
      REG_STREAM_STATUS: begin
        if (status_in_range) begin
          status_word[2:0] = stream_state[status_index];
          status_word[5:3] = queue_count[status_index];
          status_word[6] = enabled[status_index];
          status_word[7] = error[status_index];
          status_word[9:8] = error_kind[status_index];
          status_word[10] = resume_pending[status_index];
          status_word[11] = stop_valid[status_index];
          status_word[12] = wr_busy[status_index];
          if (queue_count[status_index] != 3'd0) begin
            status_word[31:16] = head_desc_id[status_index];
          end
        end
      end
      REG_CORE_STATUS: begin
        status_word[0] = core_busy;
        status_word[1] = bad_desc;
        status_word[15:8] = 8'(NUM_STREAMS);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_phase <= STATUS_IDLE;
      stat_rsp_valid <= 1'b0;
    end else begin
      stat_rsp_valid <= 1'b0;
      case (status_phase)
        STATUS_IDLE: begin
          if (stat_valid) begin
            status_phase <= STATUS_DECODE;
          end
        end
        STATUS_DECODE: begin
          if (status_macro) begin
            status_phase <= STATUS_MACRO;
          end else begin
            status_phase <= STATUS_IDLE;
            stat_rsp_valid <= 1'b1;
          end
        end
        default: begin
          status_phase <= STATUS_IDLE;
          stat_rsp_valid <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((status_phase == STATUS_IDLE) & stat_valid) begin
      status_addr <= stat_addr;
      status_stream <= stat_stream;
    end
    if ((status_phase == STATUS_DECODE) & ~status_macro) begin
      stat_rsp_data <= status_word;
    end
    if (status_phase == STATUS_MACRO) begin
      case (status_addr)
        REG_CKPT_COUNT: stat_rsp_data <= count_read_data;
        REG_CKPT_DPTR: stat_rsp_data <= {14'd0, dptr_read_data};
        default: stat_rsp_data <= {6'd0, poff_read_data};
      endcase
    end
  end

  // checkpoint read port, status first
  assign count_read_valid = (status_macro & (status_addr == REG_CKPT_COUNT)) | resume_start;
  assign dptr_read_valid = status_macro & (status_addr == REG_CKPT_DPTR);
  assign poff_read_valid = status_macro & (status_addr == REG_CKPT_POFF);
  assign read_stream = status_macro ? status_index : resume_index;

  // counters stay in range
  for (genvar i = 0; i < NUM_STREAMS; i++) begin : g_check
    a_data_gate_open: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      ~(alloc[i] | resume_apply[i] | stop_write[i] | push_to_head[i] | head_id_write[i])
      | split_pending | stop_pending | push_pending | (resume_phase == RESUME_APPLY));
    a_done_counted: assert property (@(posedge clk) disable iff (rst !== 1'b0) ~done[i] | ((9'(inflight[i]) + 9'(dispatch[i])) >= (9'd1 + 9'(done_second[i]))));
    a_pop_counted: assert property (@(posedge clk) disable iff (rst !== 1'b0) ~pop[i] | alloc[i] | (table_count[i] != 2'd0));
    a_queue_room: assert property (@(posedge clk) disable iff (rst !== 1'b0) ~push[i] | advance[i] | abort_cmd[i] | (queue_count[i] != 3'd4));
    a_table_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) ~alloc[i] | pop[i] | (table_count[i] != 2'd3));
    a_queue_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0) queue_count[i] <= 3'd4);
  end

  // checkpoint macros: a read cycle moves exactly one of the status and resume machines to its data cycle, and
  // the count is written only at a pause
  a_count_read_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ~count_read_valid | (status_macro ^ resume_start));
  a_dptr_read_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ~dptr_read_valid | (status_macro & ~resume_start));
  a_poff_read_taken: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ~poff_read_valid | (status_macro & ~resume_start));
  a_count_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ~count_write_valid | (pause_valid & (stream_state[pause_stream] == ST_STOPPING)));

  always_comb begin
    busy = (status_phase != STATUS_IDLE) | stat_rsp_valid | pause_valid | (resume_phase != RESUME_IDLE) | flush_valid | flush_handshake;
    busy = busy | stat_valid | cmd_valid | push_valid | done_valid | rd_err_valid | wr_err_valid | stop_write_valid | alloc_valid | pop_valid | zero_valid | head_id_valid;
    busy = busy | command_valid | read_error_valid | write_error_valid | pop_event | done_event | done_late | (kill != '0);
    for (int i = 0; i < NUM_STREAMS; i++) begin
      busy = busy | (inflight[i] != 8'd0) | (table_count[i] != 2'd0) | flush_pending[i] | wr_busy[i];
      busy = busy | (stream_state[i] == ST_STOPPING) | (stream_state[i] == ST_ABORTING) | resume_ready[i];
      busy = busy | ((stream_state[i] == ST_IDLE) & enabled[i]);
    end
  end

endmodule
