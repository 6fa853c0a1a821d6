// ----------------------------------------------------------------------------
// line_buffer.sv   Line segments, copy selection and reader of one stream
// ----------------------------------------------------------------------------

module line_buffer
  import perak_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [1:0]        path_ready,
  input  logic [1:0]        path_enable,
  input  logic              primary,
  input  logic [1:0]        line_mark,
  input  logic [1:0]        line_start,
  input  logic [1:0]        line_vblank,
  input  logic [1:0][9:0]   line_number,
  input  logic [1:0]        word_valid,
  input  logic [1:0][9:0]   word_index,
  input  logic [1:0][31:0]  word_data,
  input  logic [1:0]        line_done,
  input  logic [1:0]        line_complete,
  input  logic [1:0]        crc_valid,
  input  logic [1:0][9:0]   crc_line,
  input  logic [1:0]        crc_pass,
  input  logic [1:0]        blank_end,
  input  logic [1:0]        msa_valid,
  input  msa_t [1:0]        msa,
  output logic              frame_start,
  output msa_t              timing,
  output logic              timing_valid,
  input  logic              read_line_start,
  input  logic [9:0]        read_line,
  input  logic              read_enable,
  output logic [31:0]       read_data,
  output logic              read_black,
  output logic              shown_msa_valid,
  output msa_t              shown_msa,
  output logic              phase_valid,
  output logic signed [11:0] phase_error,
  output logic              paths_down,
  output logic [1:0]        admitted,
  output logic              reference,
  output logic              msa_differ,
  output logic              overflow_event,
  output logic              underflow_event,
  output logic              line_error_event,
  output logic [1:0]        crc_fail_event
);

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int ENTRIES       = 3;
  localparam int PARTS         = 4;
  localparam int QUEUE_DEPTH   = 4;
  localparam int SEGMENT_ROWS  = SEGMENT_WORDS / 4;

  typedef enum logic [1:0] {
    ENTRY_IDLE,
    ENTRY_PENDING,
    ENTRY_CHOSEN,
    ENTRY_BLACK
  } entry_state_t;

  typedef enum logic [2:0] {
    COPY_EMPTY,
    COPY_FILLING,
    COPY_COMPLETE,
    COPY_INCOMPLETE,
    COPY_LOST
  } copy_state_t;

  typedef enum logic [1:0] {
    RESULT_NONE,
    RESULT_PASS,
    RESULT_FAIL,
    RESULT_MISSING
  } result_t;

  typedef logic [SEGMENTS-1:0] segment_mask_t;

  function automatic logic [8:0] segment_base(input logic [3:0] segment);
    return 9'(segment) * 9'(SEGMENT_ROWS);
  endfunction

  // ==========================================================================
  // Path state
  // ==========================================================================
  logic [1:0]       msa_seen;
  logic [1:0]       in_vblank;
  logic [1:0][11:0] since_start;
  logic [1:0]       path_up;
  logic [1:0]       vblank_start;
  logic [1:0]       timed_out;
  logic [1:0]       drop;
  logic [1:0]       admit;
  logic [1:0]       admitted_next;
  logic             reference_next;
  logic             primary_path;
  logic             msa_equal;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      path_up[p]      = path_ready[p] && msa_seen[p];
      vblank_start[p] = line_start[p] && line_vblank[p] && !in_vblank[p];
      timed_out[p]    = since_start[p] >= 12'(DROP_TIMEOUT);
      drop[p]         = admitted[p] && (!path_up[p] || timed_out[p] || (vblank_start[p] && !path_enable[p]));
      admit[p]        = line_start[p] && line_vblank[p] && path_up[p] && path_enable[p] && !admitted[p];
      admitted_next[p] = (admitted[p] || admit[p]) && !drop[p];
    end
  end

  // A path other than the reference opens an entry only for a line that the
  // reader has not started. A start that comes after its line was read would
  // otherwise hold an entry that no deadline frees until the same line of
  // the next frame. Lines up to half a frame past the reader's lie ahead.
  logic            read_started;
  logic [1:0][9:0] read_distance;
  logic [1:0]      start_ahead;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      read_distance[p] = line_number[p] - read_line;
      start_ahead[p]   = !read_started || (read_distance[p] != '0 && read_distance[p] < 10'(ACTIVE_LINES / 2));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_started <= 1'b0;
    end else if (paths_down) begin
      read_started <= 1'b0;
    end else if (read_line_start) begin
      read_started <= 1'b1;
    end
  end

  // A path that comes up is admitted at any vertical blanking line ahead of
  // line 0. The path whose vertical blank comes first while admitted leads,
  // so it becomes the reference even when the output runs from the other.
  logic [1:0] blank_claim;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      blank_claim[p] = (vblank_start[p] || admit[p]) && admitted_next[p]
                    && !(admitted[!p] && in_vblank[!p]);
    end
    reference_next = reference;
    if (blank_claim[1]) begin
      reference_next = 1'b1;
    end
    if (blank_claim[0]) begin
      reference_next = 1'b0;
    end
    if (!admitted_next[reference_next] && admitted_next[!reference_next]) begin
      reference_next = !reference_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      msa_seen     <= '0;
      in_vblank    <= '0;
      since_start  <= '0;
      admitted     <= '0;
      reference    <= 1'b0;
      primary_path <= 1'b0;
      msa_differ   <= 1'b0;
      timing_valid <= 1'b0;
      paths_down   <= 1'b1;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (!path_ready[p]) begin
          msa_seen[p] <= 1'b0;
        end else if (msa_valid[p]) begin
          msa_seen[p] <= 1'b1;
        end
        if (line_start[p]) begin
          in_vblank[p] <= line_vblank[p];
        end

        // Every BS restarts the timeout, also that of a line that is not
        // reported, such as one with a lost VB-ID
        if (line_mark[p]) begin
          since_start[p] <= '0;
        end else if (!timed_out[p]) begin
          since_start[p] <= since_start[p] + 12'd1;
        end
      end
      admitted  <= admitted_next;
      reference <= reference_next;
      if (|vblank_start || |admit) begin
        primary_path <= primary;
        msa_differ   <= &admitted_next && !msa_equal;
      end else if (|drop) begin
        msa_differ <= 1'b0;
      end
      if (|admitted_next) begin
        timing_valid <= 1'b1;
      end
      paths_down <= !(|admitted_next) && !(|path_up);
    end
  end

  // ==========================================================================
  // MSA comparison
  // ==========================================================================
  always_ff @(posedge clk) begin
    msa_equal <= (msa[0].htotal  == msa[1].htotal)
              && (msa[0].vtotal  == msa[1].vtotal)
              && (msa[0].hsp     == msa[1].hsp)
              && (msa[0].hsw     == msa[1].hsw)
              && (msa[0].hstart  == msa[1].hstart)
              && (msa[0].vstart  == msa[1].vstart)
              && (msa[0].vsp     == msa[1].vsp)
              && (msa[0].vsw     == msa[1].vsw)
              && (msa[0].hwidth  == msa[1].hwidth)
              && (msa[0].vheight == msa[1].vheight)
              && (msa[0].misc0   == msa[1].misc0)
              && (msa[0].misc1   == msa[1].misc1);
  end

  // ==========================================================================
  // Free segments
  // ==========================================================================
  segment_mask_t free_map;
  segment_mask_t lowest_mask;
  logic [3:0]    lowest_segment;
  logic [8:0]    lowest_base;
  logic          any_free;

  always_comb begin
    lowest_mask    = '0;
    lowest_segment = '0;
    any_free       = 1'b0;
    for (int s = 0; s < SEGMENTS; s++) begin
      if (free_map[s] && !any_free) begin
        lowest_mask[s] = 1'b1;
        lowest_segment = 4'(s);
        any_free       = 1'b1;
      end
    end
    lowest_base = segment_base(lowest_segment);
  end

  // ==========================================================================
  // Word decode
  // ==========================================================================
  logic [1:0][1:0] word_part;
  logic [1:0][7:0] word_offset;
  logic [1:0]      word_boundary;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (word_index[p] >= 10'(3 * SEGMENT_WORDS)) begin
        word_part[p]   = 2'd3;
        word_offset[p] = 8'(word_index[p] - 10'(3 * SEGMENT_WORDS));
      end else if (word_index[p] >= 10'(2 * SEGMENT_WORDS)) begin
        word_part[p]   = 2'd2;
        word_offset[p] = 8'(word_index[p] - 10'(2 * SEGMENT_WORDS));
      end else if (word_index[p] >= 10'(SEGMENT_WORDS)) begin
        word_part[p]   = 2'd1;
        word_offset[p] = 8'(word_index[p] - 10'(SEGMENT_WORDS));
      end else begin
        word_part[p]   = 2'd0;
        word_offset[p] = word_index[p][7:0];
      end
      word_boundary[p] = (word_offset[p] == 8'd0);
    end
  end

  // ==========================================================================
  // Line table
  // ==========================================================================
  entry_state_t [ENTRIES-1:0]                   entry_state;
  logic         [ENTRIES-1:0][9:0]              entry_line;
  logic         [ENTRIES-1:0][1:0]              entry_awaited;
  logic         [ENTRIES-1:0]                   entry_chosen;
  logic         [ENTRIES-1:0]                   entry_timed;
  logic         [ENTRIES-1:0][11:0]             entry_stamp;
  copy_state_t  [ENTRIES-1:0][1:0]              copy_state;
  result_t      [ENTRIES-1:0][1:0]              copy_result;
  segment_mask_t [ENTRIES-1:0][1:0]             copy_mask;
  logic         [ENTRIES-1:0][1:0][2:0]         copy_parts;
  logic         [ENTRIES-1:0][1:0][PARTS-1:0][3:0] copy_segment;
  logic         [ENTRIES-1:0][1:0][8:0]         copy_first_base;

  entry_state_t [ENTRIES-1:0]                   entry_state_next;
  logic         [ENTRIES-1:0][9:0]              entry_line_next;
  logic         [ENTRIES-1:0][1:0]              entry_awaited_next;
  logic         [ENTRIES-1:0]                   entry_chosen_next;
  logic         [ENTRIES-1:0]                   entry_timed_next;
  logic         [ENTRIES-1:0][11:0]             entry_stamp_next;
  copy_state_t  [ENTRIES-1:0][1:0]              copy_state_next;
  result_t      [ENTRIES-1:0][1:0]              copy_result_next;
  segment_mask_t [ENTRIES-1:0][1:0]             copy_mask_next;
  logic         [ENTRIES-1:0][1:0][2:0]         copy_parts_next;
  logic         [ENTRIES-1:0][1:0][PARTS-1:0][3:0] copy_segment_next;
  logic         [ENTRIES-1:0][1:0][8:0]         copy_first_base_next;

  // Writers
  logic [1:0][1:0]  writer_entry;
  logic [1:0]       writer_valid;
  logic [1:0]       writer_damaged;
  logic [1:0]       writer_parity;
  logic [1:0][1:0]  last_entry;
  logic [1:0][9:0]  last_line;
  logic [1:0]       last_valid;
  logic [1:0]       request_pending;
  logic [1:0][1:0]  request_part;

  logic [1:0][1:0]  writer_entry_next;
  logic [1:0]       writer_valid_next;
  logic [1:0]       writer_damaged_next;
  logic [1:0]       writer_parity_next;
  logic [1:0][1:0]  last_entry_next;
  logic [1:0][9:0]  last_line_next;
  logic [1:0]       last_valid_next;
  logic [1:0]       request_pending_next;
  logic [1:0][1:0]  request_part_next;

  // Segment rows of the lines in the write queues, by line parity
  logic [1:0][1:0][PARTS-1:0][8:0] table_base;
  logic [1:0][1:0][PARTS-1:0]      table_valid;
  logic [1:0][1:0]                 table_released;
  logic [1:0][1:0][1:0]            table_entry;

  logic [1:0][1:0][PARTS-1:0][8:0] table_base_next;
  logic [1:0][1:0][PARTS-1:0]      table_valid_next;
  logic [1:0][1:0]                 table_released_next;
  logic [1:0][1:0][1:0]            table_entry_next;

  // Reader
  logic                  reading;
  logic                  reader_black;
  logic                  reader_path;
  logic [PARTS-1:0][3:0] reader_segment;
  segment_mask_t         reader_mask;
  logic [1:0]            pointer_part;
  logic [1:0]            pointer_bank;
  logic [8:0]            pointer_row;
  logic [5:0]            pointer_segment_row;

  logic                  reading_next;
  logic                  reader_black_next;
  logic                  reader_path_next;
  logic [PARTS-1:0][3:0] reader_segment_next;
  segment_mask_t         reader_mask_next;
  logic [1:0]            pointer_part_next;
  logic [1:0]            pointer_bank_next;
  logic [8:0]            pointer_row_next;
  logic [5:0]            pointer_segment_row_next;

  logic       address_load;
  logic [8:0] address_row_next;
  logic [1:0] address_bank_next;
  logic       address_black_next;

  segment_mask_t free_map_next;
  segment_mask_t released;
  logic          overflow_next;
  logic          underflow_next;
  logic          line_error_next;
  logic [1:0]    crc_fail_next;
  logic          phase_next;
  logic [11:0]   phase_stamp;

  logic [1:0] live;
  logic [1:0] push;
  logic [1:0] want;
  logic [1:0] grant;
  logic [1:0][1:0] grant_part;

  logic [11:0] now;

  // Write queues
  logic [1:0][QUEUE_DEPTH-1:0]       queue_parity;
  logic [1:0][QUEUE_DEPTH-1:0][1:0]  queue_part;
  logic [1:0][QUEUE_DEPTH-1:0][7:0]  queue_offset;
  logic [1:0][QUEUE_DEPTH-1:0][31:0] queue_data;
  logic [1:0][1:0]                   queue_head;
  logic [1:0][1:0]                   queue_tail;
  logic [1:0][2:0]                   queue_count;

  logic [1:0]       stage_valid;
  logic [1:0]       stage_parity;
  logic [1:0][1:0]  stage_bank;
  logic [1:0][8:0]  stage_row;
  logic [1:0][31:0] stage_data;

  logic [1:0] head_valid;
  logic [1:0] head_discard;
  logic [1:0] head_ready;
  logic [1:0] stage_keep;
  logic [1:0] stage_written;
  logic [1:0] stage_discard;
  logic [1:0] stage_load;
  logic [1:0] pop;
  logic [1:0] queue_full;


  // Copy choice of each entry from the registered results
  logic [ENTRIES-1:0] choice_path;
  logic [ENTRIES-1:0] choice_black;
  logic [ENTRIES-1:0] choice_error;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      logic [1:0] considered;
      logic [1:0] usable;
      logic [1:0] passed;
      logic       other;
      other = !primary_path;
      for (int p = 0; p < 2; p++) begin
        considered[p] = !msa_differ || (1'(p) == primary_path);
        usable[p]     = considered[p] && (copy_state[e][p] == COPY_COMPLETE);
        passed[p]     = usable[p] && (copy_result[e][p] == RESULT_PASS);
      end
      choice_black[e] = 1'b0;
      choice_error[e] = 1'b1;
      if (passed[primary_path]) begin
        choice_path[e]  = primary_path;
        choice_error[e] = 1'b0;
      end else if (passed[other]) begin
        choice_path[e]  = other;
        choice_error[e] = 1'b0;
      end else if (usable[primary_path]) begin
        choice_path[e] = primary_path;
      end else if (usable[other]) begin
        choice_path[e] = other;
      end else begin
        choice_path[e]  = primary_path;
        choice_black[e] = 1'b1;
        choice_error[e] = 1'b0;
      end
    end
  end

  // Deadline match of the line that output_timing starts
  logic [ENTRIES-1:0] deadline_hit;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      deadline_hit[e] = read_line_start && (entry_state[e] != ENTRY_IDLE) && (entry_line[e] == read_line);
    end
  end

  assign live[0] = writer_valid[0] && (copy_state[writer_entry[0]][0] == COPY_FILLING);
  assign live[1] = writer_valid[1] && (copy_state[writer_entry[1]][1] == COPY_FILLING);

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      push[p] = word_valid[p] && live[p] && admitted[p] && (word_index[p] < 10'(LINE_WORDS));
    end
  end

  // Allocator requests, path A first
  always_comb begin
    want[0]       = push[0] && word_boundary[0];
    want[1]       = (push[1] && word_boundary[1]) || (request_pending[1] && live[1]);
    grant[0]      = want[0];
    grant[1]      = want[1] && !want[0];
    grant_part[0] = word_part[0];
    grant_part[1] = request_pending[1] ? request_part[1] : word_part[1];
  end

  // --------------------------------------------------------------------------
  // Table update
  // --------------------------------------------------------------------------
  logic       found;
  logic [1:0] entry;
  logic       path;

  always_comb begin
    entry_state_next     = entry_state;
    entry_line_next      = entry_line;
    entry_awaited_next   = entry_awaited;
    entry_chosen_next    = entry_chosen;
    entry_timed_next     = entry_timed;
    entry_stamp_next     = entry_stamp;
    copy_state_next      = copy_state;
    copy_result_next     = copy_result;
    copy_mask_next       = copy_mask;
    copy_parts_next      = copy_parts;
    copy_segment_next    = copy_segment;
    copy_first_base_next = copy_first_base;
    writer_entry_next    = writer_entry;
    writer_valid_next    = writer_valid;
    writer_damaged_next  = writer_damaged;
    writer_parity_next   = writer_parity;
    last_entry_next      = last_entry;
    last_line_next       = last_line;
    last_valid_next      = last_valid;
    request_pending_next = request_pending;
    request_part_next    = request_part;
    table_base_next      = table_base;
    table_valid_next     = table_valid;
    table_released_next  = table_released;
    table_entry_next     = table_entry;
    reading_next         = reading;
    reader_black_next    = reader_black;
    reader_path_next     = reader_path;
    reader_segment_next  = reader_segment;
    reader_mask_next     = reader_mask;
    pointer_part_next    = pointer_part;
    pointer_bank_next    = pointer_bank;
    pointer_row_next     = pointer_row;
    pointer_segment_row_next = pointer_segment_row;
    address_load         = 1'b0;
    address_row_next     = pointer_row;
    address_bank_next    = pointer_bank;
    address_black_next   = reader_black;
    released             = '0;
    overflow_next        = 1'b0;
    underflow_next       = 1'b0;
    line_error_next      = 1'b0;
    crc_fail_next        = '0;
    phase_next           = 1'b0;
    phase_stamp          = '0;
    found                = 1'b0;
    entry                = '0;
    path                 = 1'b0;

    // ------------------------------------------------------------------------
    // Path events
    // ------------------------------------------------------------------------
    for (int p = 0; p < 2; p++) begin
      // Line start
      if (line_start[p] && !line_vblank[p] && admitted[p]) begin
        if (writer_valid[p] && copy_state_next[writer_entry[p]][p] == COPY_FILLING) begin
          // Cut off without line_done
          released |= copy_mask_next[writer_entry[p]][p];
          copy_mask_next[writer_entry[p]][p]  = '0;
          copy_state_next[writer_entry[p]][p] = COPY_INCOMPLETE;
          table_released_next[p][writer_parity[p]] = 1'b1;
        end
        last_entry_next[p] = writer_entry[p];
        last_line_next[p]  = entry_line[writer_entry[p]];
        last_valid_next[p] = writer_valid[p];

        found = 1'b0;
        entry = '0;
        for (int e = 0; e < ENTRIES; e++) begin
          if (!found && entry_state_next[e] != ENTRY_IDLE && entry_line_next[e] == line_number[p]) begin
            found = 1'b1;
            entry = 2'(e);
          end
        end
        if (!found && (1'(p) == reference || start_ahead[p])) begin
          for (int e = 0; e < ENTRIES; e++) begin
            if (!found && entry_state[e] == ENTRY_IDLE && entry_state_next[e] == ENTRY_IDLE) begin
              found = 1'b1;
              entry = 2'(e);
              entry_state_next[e]   = ENTRY_PENDING;
              entry_line_next[e]    = line_number[p];
              entry_awaited_next[e] = admitted;
              entry_timed_next[e]   = 1'b0;
              copy_state_next[e]    = '{COPY_EMPTY, COPY_EMPTY};
              copy_result_next[e]   = '{RESULT_NONE, RESULT_NONE};
              copy_parts_next[e]    = '0;
            end
          end
        end

        writer_valid_next[p]   = found;
        writer_entry_next[p]   = entry;
        writer_damaged_next[p] = 1'b0;
        writer_parity_next[p]  = !writer_parity[p];
        table_valid_next[p][!writer_parity[p]]    = '0;
        table_released_next[p][!writer_parity[p]] = 1'b0;
        table_entry_next[p][!writer_parity[p]]    = entry;
        request_pending_next[p] = 1'b0;
        if (found && entry_state_next[entry] == ENTRY_PENDING && copy_state_next[entry][p] == COPY_EMPTY) begin
          copy_state_next[entry][p]  = COPY_FILLING;
          copy_result_next[entry][p] = RESULT_NONE;
          copy_mask_next[entry][p]   = '0;
          copy_parts_next[entry][p]  = '0;
          if (1'(p) == reference) begin
            entry_timed_next[entry] = 1'b1;
            entry_stamp_next[entry] = now;
          end
        end
      end

      // A word that finds its queue full is lost, so the line cannot pass.
      if (push[p] && queue_full[p]) begin
        writer_damaged_next[p] = 1'b1;
      end

      // Line done
      if (line_done[p] && admitted[p] && writer_valid[p]) begin
        if (copy_state_next[writer_entry[p]][p] == COPY_FILLING) begin
          if (line_complete[p] && !writer_damaged[p] && copy_parts_next[writer_entry[p]][p] == 3'(PARTS)) begin
            copy_state_next[writer_entry[p]][p] = COPY_COMPLETE;
          end else begin
            released |= copy_mask_next[writer_entry[p]][p];
            copy_mask_next[writer_entry[p]][p]  = '0;
            copy_state_next[writer_entry[p]][p] = COPY_INCOMPLETE;
            table_released_next[p][writer_parity[p]] = 1'b1;
          end
        end
      end

      // Line CRC result
      if (crc_valid[p] && admitted[p]) begin
        crc_fail_next[p] = !crc_pass[p];
        for (int e = 0; e < ENTRIES; e++) begin
          if (entry_state[e] == ENTRY_PENDING && entry_line[e] == crc_line[p]
              && copy_result_next[e][p] == RESULT_NONE
              && copy_state_next[e][p] inside {COPY_COMPLETE, COPY_INCOMPLETE, COPY_LOST}) begin
            copy_result_next[e][p]   = crc_pass[p] ? RESULT_PASS : RESULT_FAIL;
            entry_awaited_next[e][p] = 1'b0;
          end
        end
      end

      // Blank end closes the result window of the line before
      if (blank_end[p] && admitted[p] && last_valid[p]) begin
        if (entry_state[last_entry[p]] == ENTRY_PENDING && entry_line[last_entry[p]] == last_line[p]
            && copy_result_next[last_entry[p]][p] == RESULT_NONE) begin
          if (copy_state_next[last_entry[p]][p] == COPY_FILLING) begin
            released |= copy_mask_next[last_entry[p]][p];
            copy_mask_next[last_entry[p]][p]  = '0;
            copy_state_next[last_entry[p]][p] = COPY_INCOMPLETE;
          end
          if (copy_state_next[last_entry[p]][p] != COPY_EMPTY) begin
            copy_result_next[last_entry[p]][p]   = RESULT_MISSING;
            entry_awaited_next[last_entry[p]][p] = 1'b0;
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Segment allocation
    // ------------------------------------------------------------------------
    if (want[1] && !grant[1]) begin
      request_pending_next[1] = 1'b1;
      request_part_next[1]    = grant_part[1];
    end
    for (int p = 0; p < 2; p++) begin
      if (grant[p]) begin
        if (p == 1) begin
          request_pending_next[1] = 1'b0;
        end
        if (any_free) begin
          copy_segment_next[writer_entry[p]][p][grant_part[p]] = lowest_segment;
          copy_mask_next[writer_entry[p]][p] = copy_mask_next[writer_entry[p]][p] | lowest_mask;
          copy_parts_next[writer_entry[p]][p] = copy_parts_next[writer_entry[p]][p] + 3'd1;
          if (grant_part[p] == 2'd0) begin
            copy_first_base_next[writer_entry[p]][p] = lowest_base;
          end
          table_base_next[p][writer_parity_next[p]][grant_part[p]]  = lowest_base;
          table_valid_next[p][writer_parity_next[p]][grant_part[p]] = 1'b1;
        end else begin
          overflow_next = 1'b1;
          released |= copy_mask_next[writer_entry[p]][p];
          copy_mask_next[writer_entry[p]][p]  = '0;
          copy_state_next[writer_entry[p]][p] = COPY_LOST;
          table_released_next[p][writer_parity_next[p]] = 1'b1;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Selection after the last result, or at the deadline
    // ------------------------------------------------------------------------
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_state[e] == ENTRY_PENDING && (entry_awaited[e] == 2'b00 || deadline_hit[e])) begin
        entry_state_next[e]   = choice_black[e] ? ENTRY_BLACK : ENTRY_CHOSEN;
        entry_chosen_next[e]  = choice_path[e];
        entry_awaited_next[e] = '0;
        line_error_next       = line_error_next || choice_error[e];
        for (int p = 0; p < 2; p++) begin
          if (choice_black[e] || 1'(p) != choice_path[e]) begin
            released |= copy_mask_next[e][p];
            copy_mask_next[e][p] = '0;
            if (copy_state_next[e][p] != COPY_EMPTY) begin
              copy_state_next[e][p] = COPY_EMPTY;
            end
            for (int parity = 0; parity < 2; parity++) begin
              if (table_entry[p][parity] == 2'(e)) begin
                table_released_next[p][parity] = 1'b1;
              end
            end
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // Path drop
    // ------------------------------------------------------------------------
    for (int p = 0; p < 2; p++) begin
      if (drop[p]) begin
        for (int e = 0; e < ENTRIES; e++) begin
          entry_awaited_next[e][p] = 1'b0;
          if (!(entry_state_next[e] == ENTRY_CHOSEN && entry_chosen_next[e] == 1'(p))) begin
            released |= copy_mask_next[e][p];
            copy_mask_next[e][p]  = '0;
            copy_state_next[e][p] = COPY_EMPTY;
          end
        end
        table_released_next[p]  = 2'b11;
        request_pending_next[p] = 1'b0;
        writer_valid_next[p]    = 1'b0;
      end
    end

    // ------------------------------------------------------------------------
    // Reader
    // ------------------------------------------------------------------------
    if (read_line_start) begin
      // A line still being read is given up
      released |= reader_mask;
      reader_mask_next = '0;

      found = 1'b0;
      entry = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (deadline_hit[e]) begin
          found = 1'b1;
          entry = 2'(e);
        end
      end
      path = (entry_state[entry] == ENTRY_CHOSEN) ? entry_chosen[entry] : choice_path[entry];

      reading_next        = 1'b1;
      reader_black_next   = !found || (entry_state_next[entry] != ENTRY_CHOSEN);
      reader_path_next    = path;
      reader_segment_next = copy_segment_next[entry][path];
      pointer_part_next   = '0;
      pointer_bank_next   = '0;
      pointer_row_next    = copy_first_base_next[entry][path];
      pointer_segment_row_next = '0;
      underflow_next      = reader_black_next;
      if (found) begin
        if (!reader_black_next) begin
          reader_mask_next = copy_mask_next[entry][path];
        end
        phase_next  = entry_timed[entry];
        phase_stamp = entry_stamp[entry];
        entry_state_next[entry] = ENTRY_IDLE;
        for (int p = 0; p < 2; p++) begin
          if (reader_black_next || 1'(p) != path) begin
            released |= copy_mask_next[entry][p];
            for (int parity = 0; parity < 2; parity++) begin
              if (table_entry[p][parity] == entry) begin
                table_released_next[p][parity] = 1'b1;
              end
            end
          end
          copy_mask_next[entry][p]  = '0;
          copy_state_next[entry][p] = COPY_EMPTY;
        end
      end
    end

    if (read_enable && reading_next) begin
      address_load       = 1'b1;
      address_row_next   = pointer_row_next;
      address_bank_next  = pointer_bank_next;
      address_black_next = reader_black_next;
      pointer_bank_next  = pointer_bank_next + 2'd1;
      if (pointer_bank_next == 2'd0) begin
        if (pointer_segment_row_next == 6'(SEGMENT_ROWS - 1)) begin
          // Last word of the segment: it is free once this read is issued
          if (!reader_black_next) begin
            released |= segment_mask_t'(1) << reader_segment_next[pointer_part_next];
            reader_mask_next = reader_mask_next & ~(segment_mask_t'(1) << reader_segment_next[pointer_part_next]);
          end
          if (pointer_part_next == 2'(PARTS - 1)) begin
            reading_next = 1'b0;
          end
          pointer_part_next        = pointer_part_next + 2'd1;
          pointer_segment_row_next = '0;
          pointer_row_next         = segment_base(reader_segment_next[pointer_part_next]);
        end else begin
          pointer_segment_row_next = pointer_segment_row_next + 6'd1;
          pointer_row_next         = pointer_row_next + 9'd1;
        end
      end
    end
  end

  assign free_map_next = (free_map & ~((grant[0] || grant[1]) ? lowest_mask : '0)) | released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_state     <= '{default: ENTRY_IDLE};
      entry_awaited   <= '0;
      entry_chosen    <= '0;
      entry_timed     <= '0;
      copy_state      <= '{default: '{default: COPY_EMPTY}};
      copy_result     <= '{default: '{default: RESULT_NONE}};
      copy_mask       <= '0;
      copy_parts      <= '0;
      writer_entry    <= '0;
      writer_valid    <= '0;
      writer_damaged  <= '0;
      writer_parity   <= '0;
      last_entry      <= '0;
      last_valid      <= '0;
      request_pending <= '0;
      request_part    <= '0;
      table_valid     <= '0;
      table_released  <= '0;
      table_entry     <= '0;
      reading         <= 1'b0;
      reader_black    <= 1'b1;
      reader_path     <= 1'b0;
      reader_mask     <= '0;
      pointer_part    <= '0;
      pointer_bank    <= '0;
      pointer_segment_row <= '0;
      free_map        <= '1;
    end else begin
      entry_state     <= entry_state_next;
      entry_awaited   <= entry_awaited_next;
      entry_chosen    <= entry_chosen_next;
      entry_timed     <= entry_timed_next;
      copy_state      <= copy_state_next;
      copy_result     <= copy_result_next;
      copy_mask       <= copy_mask_next;
      copy_parts      <= copy_parts_next;
      writer_entry    <= writer_entry_next;
      writer_valid    <= writer_valid_next;
      writer_damaged  <= writer_damaged_next;
      writer_parity   <= writer_parity_next;
      last_entry      <= last_entry_next;
      last_valid      <= last_valid_next;
      request_pending <= request_pending_next;
      request_part    <= request_part_next;
      table_valid     <= table_valid_next;
      table_released  <= table_released_next;
      table_entry     <= table_entry_next;
      reading         <= reading_next;
      reader_black    <= reader_black_next;
      reader_path     <= reader_path_next;
      reader_mask     <= reader_mask_next;
      pointer_part    <= pointer_part_next;
      pointer_bank    <= pointer_bank_next;
      pointer_segment_row <= pointer_segment_row_next;
      free_map        <= free_map_next;
    end
  end

  always_ff @(posedge clk) begin
    entry_line      <= entry_line_next;
    entry_stamp     <= entry_stamp_next;
    copy_segment    <= copy_segment_next;
    copy_first_base <= copy_first_base_next;
    last_line       <= last_line_next;
    table_base      <= table_base_next;
    reader_segment  <= reader_segment_next;
    pointer_row     <= pointer_row_next;
  end

  // ==========================================================================
  // Write queues and bank arbitration
  // ==========================================================================

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic parity;
      logic [1:0] part;
      parity           = queue_parity[p][queue_head[p]];
      part             = queue_part[p][queue_head[p]];
      head_valid[p]    = queue_count[p] != 3'd0;
      head_discard[p]  = head_valid[p] && table_released[p][parity];
      head_ready[p]    = head_valid[p] && !table_released[p][parity] && table_valid[p][parity][part];
      stage_discard[p] = stage_valid[p] && table_released[p][stage_parity[p]];
      queue_full[p]    = queue_count[p] == 3'(QUEUE_DEPTH);
    end
    stage_written[0] = stage_valid[0] && !stage_discard[0];
    stage_written[1] = stage_valid[1] && !stage_discard[1]
                    && !(stage_written[0] && stage_bank[0] == stage_bank[1]);
    for (int p = 0; p < 2; p++) begin
      stage_keep[p] = stage_valid[p] && !stage_written[p] && !stage_discard[p];
      stage_load[p] = head_ready[p] && !stage_keep[p];
      pop[p]        = head_discard[p] || stage_load[p];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      stage_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (push[p] && !queue_full[p]) begin
          queue_tail[p] <= queue_tail[p] + 2'd1;
        end
        if (pop[p]) begin
          queue_head[p] <= queue_head[p] + 2'd1;
        end
        queue_count[p] <= queue_count[p] + 3'(push[p] && !queue_full[p]) - 3'(pop[p]);
        stage_valid[p] <= stage_load[p] || stage_keep[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (push[p] && !queue_full[p]) begin
        queue_parity[p][queue_tail[p]] <= writer_parity[p];
        queue_part[p][queue_tail[p]]   <= word_part[p];
        queue_offset[p][queue_tail[p]] <= word_offset[p];
        queue_data[p][queue_tail[p]]   <= word_data[p];
      end
      if (stage_load[p]) begin
        stage_parity[p] <= queue_parity[p][queue_head[p]];
        stage_bank[p]   <= queue_offset[p][queue_head[p]][1:0];
        stage_row[p]    <= table_base[p][queue_parity[p][queue_head[p]]][queue_part[p][queue_head[p]]]
                         + 9'(queue_offset[p][queue_head[p]][7:2]);
        stage_data[p]   <= queue_data[p][queue_head[p]];
      end
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic [3:0]       bank_write_enable;
  logic [3:0][8:0]  bank_write_row;
  logic [3:0][31:0] bank_write_data;
  logic [3:0]       bank_read_enable;
  logic [8:0]       bank_read_row;
  logic [3:0][31:0] bank_read_data;
  logic [1:0]       address_bank;
  logic             address_black;
  logic [1:0]       data_bank;
  logic             data_black;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_write_enable <= '0;
      bank_read_enable  <= '0;
      address_black     <= 1'b1;
      data_black        <= 1'b1;
      read_black        <= 1'b1;
    end else begin
      for (int b = 0; b < 4; b++) begin
        bank_write_enable[b] <= (stage_written[0] && stage_bank[0] == 2'(b))
                             || (stage_written[1] && stage_bank[1] == 2'(b));
        bank_read_enable[b]  <= address_load && !address_black_next && address_bank_next == 2'(b);
      end
      address_black <= address_black_next;
      data_black    <= address_black;
      read_black    <= data_black;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (stage_written[0] && stage_bank[0] == 2'(b)) begin
        bank_write_row[b]  <= stage_row[0];
        bank_write_data[b] <= stage_data[0];
      end else begin
        bank_write_row[b]  <= stage_row[1];
        bank_write_data[b] <= stage_data[1];
      end
    end
    if (address_load) begin
      bank_read_row <= address_row_next;
      address_bank  <= address_bank_next;
    end
    data_bank <= address_bank;
    read_data <= bank_read_data[data_bank];
  end

  sram_512x32 u_bank0 (
    .clk           (clk),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_row[0]),
    .write_data    (bank_write_data[0]),
    .read_enable   (bank_read_enable[0]),
    .read_address  (bank_read_row),
    .read_data     (bank_read_data[0])
  );

  sram_512x32 u_bank1 (
    .clk           (clk),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_row[1]),
    .write_data    (bank_write_data[1]),
    .read_enable   (bank_read_enable[1]),
    .read_address  (bank_read_row),
    .read_data     (bank_read_data[1])
  );

  sram_512x32 u_bank2 (
    .clk           (clk),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_row[2]),
    .write_data    (bank_write_data[2]),
    .read_enable   (bank_read_enable[2]),
    .read_address  (bank_read_row),
    .read_data     (bank_read_data[2])
  );

  sram_512x32 u_bank3 (
    .clk           (clk),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_row[3]),
    .write_data    (bank_write_data[3]),
    .read_enable   (bank_read_enable[3]),
    .read_address  (bank_read_row),
    .read_data     (bank_read_data[3])
  );

  // ==========================================================================
  // Frame start, phase and events
  // ==========================================================================
  logic        frame_counting;
  logic [11:0] frame_count;
  logic        shown_path;
  logic        shown_path_next;

  assign shown_path_next = (reading && !reader_black) ? reader_path : reference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now              <= '0;
      frame_counting   <= 1'b0;
      frame_count      <= '0;
      frame_start      <= 1'b0;
      phase_valid      <= 1'b0;
      phase_error      <= '0;
      shown_path       <= 1'b0;
      shown_msa_valid  <= 1'b0;
      overflow_event   <= 1'b0;
      underflow_event  <= 1'b0;
      line_error_event <= 1'b0;
      crc_fail_event   <= '0;
    end else begin
      now <= now + 12'd1;

      frame_start <= frame_counting && frame_count == 12'(READ_DEADLINE - 1);
      if (line_start[reference] && !line_vblank[reference] && admitted[reference]
          && line_number[reference] == 10'd0) begin
        frame_counting <= 1'b1;
        frame_count    <= 12'd1;
      end else if (frame_counting) begin
        frame_count <= frame_count + 12'd1;
        if (frame_count == 12'(READ_DEADLINE - 1)) begin
          frame_counting <= 1'b0;
        end
      end

      phase_valid <= phase_next;
      if (phase_next) begin
        phase_error <= $signed(now - phase_stamp - 12'(READ_DEADLINE));
      end

      shown_path      <= shown_path_next;
      shown_msa_valid <= (shown_path_next != shown_path) || msa_valid[shown_path_next];

      overflow_event   <= overflow_next;
      underflow_event  <= underflow_next;
      line_error_event <= line_error_next;
      crc_fail_event   <= crc_fail_next;
    end
  end

  always_ff @(posedge clk) begin
    timing    <= msa[reference];
    shown_msa <= msa[shown_path_next];
  end

endmodule
