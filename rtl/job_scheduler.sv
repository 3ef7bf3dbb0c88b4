module job_scheduler
  import giewont_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // packets from the decoder
  input  logic [3:0]         request_k,
  output logic               entry_free,
  output logic               header_room,
  output logic [3:0]         entry_tail,
  output logic               rows_free,
  output logic [4:0]         rows_slot,
  input  logic               alloc,
  input  logic               alloc_tree,
  input  logic               alloc_closed,
  input  logic [2:0]         alloc_type,
  input  logic [3:0]         alloc_k,
  input  logic               alloc_all,
  input  logic [15:0]        alloc_tag,
  input  logic [1:0]         alloc_code,
  input  logic [4:0]         alloc_slot,
  input  logic [2:0]         alloc_size,
  input  logic               close,
  input  logic [3:0]         close_entry,
  input  logic [1:0]         close_code,
  input  logic [11:0]        close_count,
  input  logic               closing,
  input  logic [3:0]         closing_entry,
  input  logic               open_tree,
  input  logic [3:0]         open_entry,
  input  logic [8:0]         leaves_written,
  input  logic               leaf_written,
  output logic               hash_idle,
  output logic               leaf_hold,

  // sequencer
  output logic               batch_start,
  output logic [TILES-1:0]   tile_valid,
  output logic [TILES-1:0]   tile_leaf,
  output logic [TILES-1:0]   tile_buffer,
  input  logic               read_valid,
  input  logic [3:0]         read_slot,
  input  logic [TILES-1:0]   read_tile,
  input  logic               final_rows,

  // load reads
  output logic               leaf_read,
  output logic               digest_read,
  output logic               read_buffer,
  output logic [7:0]         read_row,

  // collector
  output logic               dest_write,
  output logic [2:0]         dest_tile,
  output logic               dest_buffer,
  output logic [7:0]         dest_row,
  input  logic               batch_done,
  input  logic               status_sent,
  input  logic [3:0]         emitted_levels,
  output logic               head_valid,
  output logic               head_tree,
  output logic               head_closed,
  output logic               head_busy,
  output logic [2:0]         head_type,
  output logic [3:0]         head_k,
  output logic               head_all,
  output logic [15:0]        head_tag,
  output logic [1:0]         head_code,
  output logic [11:0]        head_count,
  output logic [4:0]         head_slot,
  output logic [3:0]         head_done_level,
  output logic [7:0]         head_done_index
);

  localparam int ENTRIES = 16;
  localparam int SLOTS = 32;
  localparam int HOLD_CYCLES = 32;
  localparam logic [SLOTS-1:0] KEPT_SLOTS = 32'h1111_1111;

  // slots of 8 rows taken by a tree, as a power of two
  function automatic logic [2:0] block_size(input logic [3:0] k);
    if (k <= 4'd2) begin
      return 3'd0;
    end else if (k == 4'd3) begin
      return 3'd1;
    end else if (k == 4'd4) begin
      return 3'd2;
    end else begin
      return 3'(k - 4'd3);
    end
  endfunction

  function automatic logic [SLOTS-1:0] block_mask(input logic [4:0] slot, input logic [3:0] k);
    logic [SLOTS-1:0] ones;
    ones = ~(32'hffff_ffff << (6'd1 << block_size(k)));
    return ones << slot;
  endfunction

  // job table
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_tree;
  logic [ENTRIES-1:0] entry_closed;
  logic [ENTRIES-1:0] entry_all;
  logic [ENTRIES-1:0] entry_trimmed;
  logic [ENTRIES-1:0] entry_in_batch;
  logic [ENTRIES-1:0] entry_wrap;
  logic [2:0]         entry_type [ENTRIES];
  logic [3:0]         entry_k [ENTRIES];
  logic [15:0]        entry_tag [ENTRIES];
  logic [1:0]         entry_code [ENTRIES];
  logic [11:0]        entry_count [ENTRIES];
  logic [4:0]         entry_slot [ENTRIES];
  logic [3:0]         issue_level [ENTRIES];
  logic [7:0]         issue_index [ENTRIES];
  logic [3:0]         done_level [ENTRIES];
  logic [7:0]         done_index [ENTRIES];
  logic [3:0]         entry_take [ENTRIES];

  logic [3:0]         head;
  logic [ENTRIES-1:0] head_select;
  logic [3:0]         tail;
  logic [ENTRIES-1:0] tail_select;
  logic [4:0]         entries_used;
  logic [SLOTS-1:0]   free_slots;
  logic               batch_running;

  // allocation, applied one cycle after the decoder takes the header
  logic               taking;
  logic               taking_tree;
  logic               taking_closed;
  logic [2:0]         taking_type;
  logic [3:0]         taking_k;
  logic               taking_all;
  logic [15:0]        taking_tag;
  logic [1:0]         taking_code;
  logic [4:0]         taking_slot;
  logic [SLOTS-1:0]   taking_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taking <= 1'b0;
    end else begin
      taking <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    taking_tree <= alloc_tree;
    taking_closed <= alloc_closed;
    taking_type <= alloc_type;
    taking_k <= alloc_k;
    taking_all <= alloc_all;
    taking_tag <= alloc_tag;
    taking_code <= alloc_code;
    taking_slot <= alloc_slot;
    taking_slots <= alloc_tree ? ~(32'hffff_ffff << (6'd1 << alloc_size)) << alloc_slot : '0;
  end

  // lowest free aligned block of every size, registered
  logic [5:0] size_found;
  logic [4:0] size_slot [6];
  logic [5:0] size_found_next;
  logic [4:0] size_slot_next [6];

  for (genvar size = 0; size < 6; size++) begin : g_size
    localparam int WIDTH = 1 << size;
    always_comb begin
      size_found_next[size] = 1'b0;
      size_slot_next[size] = '0;
      for (int block = SLOTS / WIDTH - 1; block >= 0; block--) begin
        if (&free_slots[block*WIDTH +: WIDTH]) begin
          size_found_next[size] = 1'b1;
          size_slot_next[size] = 5'(block * WIDTH);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_found <= '0;
    end else begin
      size_found <= size_found_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int size = 0; size < 6; size++) begin
      size_slot[size] <= size_slot_next[size];
    end
  end

  assign entry_free = entries_used != 5'(ENTRIES);
  assign header_room = entries_used + 5'(taking) < 5'(ENTRIES);
  assign entry_tail = tail;
  assign rows_free = size_found[block_size(request_k)];
  assign rows_slot = size_slot[block_size(request_k)];

  // four-stage scan of the entries in age order
  logic       scan_active;
  logic       scan_done;
  logic [3:0] scan_step;
  logic [3:0] scan_entry;
  logic [ENTRIES-1:0] scan_select;
  logic       read_stage;
  logic       limit_stage;
  logic       avail_stage;
  logic       last_read;
  logic       last_first;
  logic       last_second;
  logic       last_third;

  logic       first_valid;
  logic [3:0] first_entry;
  logic [3:0] first_k;
  logic [4:0] first_slot;
  logic [3:0] first_level;
  logic [7:0] first_index;
  logic       first_all;

  logic [3:0] second_entry;
  logic [3:0] second_k;
  logic [4:0] second_slot;
  logic [3:0] second_level;
  logic [7:0] second_index;
  logic       second_eligible;
  logic [8:0] second_limit;
  logic [8:0] second_size;

  logic [3:0] third_entry;
  logic [3:0] third_k;
  logic [4:0] third_slot;
  logic [3:0] third_level;
  logic [7:0] third_index;
  logic [3:0] third_available;
  logic [3:0] third_remaining;
  logic       third_complete;

  logic [3:0] scan_filled;
  logic [3:0] scan_room;
  logic [3:0] scan_take;
  logic [3:0] filled_after;
  logic [3:0] tile_offset [TILES];
  logic       scan_open;
  logic       scan_gated;
  logic [8:0] limit_left;
  logic [8:0] level_left;
  logic [5:0] hold_count;
  logic       launch_ready;
  logic       scan_stale;
  logic       launch;
  logic       rescan;
  logic       scan_go;
  logic       scan_busy;

  assign scan_open = open_tree && open_entry == first_entry;

  // large trees with every digest reuse rows two levels down, so level j waits for level j - 2 to leave
  assign scan_gated = first_k >= 4'd5 && first_all && first_level >= 4'd2
                      && !(first_entry == head && emitted_levels >= first_level - 4'd1);

  assign limit_left = second_limit - {1'b0, second_index};
  assign level_left = second_size - {1'b0, second_index};

  assign scan_take = (third_available < scan_room) ? third_available : scan_room;
  assign filled_after = scan_filled + scan_take;

  // a part-full batch waits a little while a tree is still streaming in, and never starts on a
  // scan that is older than the last leaf or close, except that a close that opens no tree and
  // reaches the decoder as the scan completes drops open_tree at that edge and sets scan_stale only
  // one edge later, so the batch starts on that scan; no launch is decided in a cycle that starts a
  // scan, since that scan clears the tile assignment and the entries' takes before the loads
  assign launch_ready = scan_done && !batch_running && !rescan && scan_filled != 4'd0
                        && (scan_filled == 4'(TILES) || (!scan_stale && (!open_tree || hold_count == 6'(HOLD_CYCLES))));
  assign scan_go = final_rows || rescan || (!scan_busy && !scan_done && !batch_running);
  assign scan_busy = scan_active || read_stage || limit_stage || avail_stage;
  assign last_read = scan_active && scan_step == 4'(ENTRIES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_done <= 1'b0;
      read_stage <= 1'b0;
      limit_stage <= 1'b0;
      avail_stage <= 1'b0;
      last_first <= 1'b0;
      last_second <= 1'b0;
      last_third <= 1'b0;
      hold_count <= '0;
      launch <= 1'b0;
      rescan <= 1'b0;
      scan_stale <= 1'b0;
    end else begin
      if (scan_go) begin
        scan_stale <= 1'b0;
      end else if (leaf_written || closing) begin
        scan_stale <= 1'b1;
      end

      launch <= launch_ready && !launch;
      // no rescan at the launch edge: its scan would clear the batch's tile assignment before the loads
      rescan <= scan_done && !batch_running && !launch && !launch_ready && !rescan;
      read_stage <= scan_active;
      limit_stage <= read_stage;
      avail_stage <= limit_stage;
      last_first <= last_read;
      last_second <= last_first;
      last_third <= last_second;

      if (scan_go) begin
        scan_active <= 1'b1;
        scan_done <= 1'b0;
      end else if (last_read) begin
        scan_active <= 1'b0;
      end else if (last_third) begin
        scan_done <= 1'b1;
      end else if (launch || rescan) begin
        scan_done <= 1'b0;
      end

      if (launch || batch_running || (scan_done && scan_filled == 4'd0)) begin
        hold_count <= '0;
      end else if (hold_count != 6'd0 && hold_count != 6'(HOLD_CYCLES)) begin
        hold_count <= hold_count + 6'd1;
      end else if (scan_done && hold_count == 6'd0) begin
        hold_count <= 6'd1;
      end
    end
  end

  // one-hot selects read the table through and-or cells, shallower than a mux tree
  logic       pick_valid;
  logic [3:0] pick_k;
  logic [4:0] pick_slot;
  logic [3:0] pick_level;
  logic [7:0] pick_index;
  logic       pick_all;

  always_comb begin
    pick_valid = 1'b0;
    pick_k = '0;
    pick_slot = '0;
    pick_level = '0;
    pick_index = '0;
    pick_all = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      pick_valid |= scan_select[e] & entry_valid[e] & entry_tree[e] & (entry_code[e] == STATUS_OK[1:0]);
      pick_k |= entry_k[e] & {4{scan_select[e]}};
      pick_slot |= entry_slot[e] & {5{scan_select[e]}};
      pick_level |= issue_level[e] & {4{scan_select[e]}};
      pick_index |= issue_index[e] & {8{scan_select[e]}};
      pick_all |= entry_all[e] & scan_select[e];
    end
  end

  always_ff @(posedge clk) begin
    if (scan_go) begin
      scan_step <= '0;
      scan_entry <= head;
      scan_select <= head_select;
    end else if (scan_active) begin
      scan_step <= scan_step + 4'd1;
      scan_entry <= scan_entry + 4'd1;
      scan_select <= {scan_select[ENTRIES-2:0], scan_select[ENTRIES-1]};
    end

    first_entry <= scan_entry;
    first_valid <= pick_valid;
    first_k <= pick_k;
    first_slot <= pick_slot;
    first_level <= pick_level;
    first_index <= pick_index;
    first_all <= pick_all;

    second_entry <= first_entry;
    second_k <= first_k;
    second_slot <= first_slot;
    second_level <= first_level;
    second_index <= first_index;
    // an entry whose close is still on its way to the table takes no nodes
    second_eligible <= read_stage && first_valid && first_level <= first_k && !scan_gated
                       && !(closing && closing_entry == first_entry);
    second_size <= 9'd1 << (first_k - first_level);
    second_limit <= (first_level == 4'd0 && scan_open) ? leaves_written : 9'd1 << (first_k - first_level);

    third_entry <= second_entry;
    third_k <= second_k;
    third_slot <= second_slot;
    third_level <= second_level;
    third_index <= second_index;
    third_available <= !second_eligible ? 4'd0 : (limit_left > 9'(TILES)) ? 4'(TILES) : limit_left[3:0];
    third_remaining <= (level_left > 9'(TILES)) ? 4'hf : level_left[3:0];
    third_complete <= second_eligible && limit_left == level_left && level_left <= 9'(TILES);

    if (scan_go) begin
      scan_filled <= '0;
      scan_room <= 4'(TILES);
    end else if (avail_stage) begin
      scan_filled <= filled_after;
      scan_room <= scan_room - scan_take;
    end
  end

  // tile assignment
  logic [TILES-1:0] tile_assigned;
  logic [TILES-1:0] tile_clk;
  logic [3:0]       tile_k [TILES];
  logic [4:0]       tile_slot [TILES];
  logic [3:0]       tile_level [TILES];
  logic [3:0]       tile_child [TILES];
  logic [7:0]       tile_index [TILES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_valid <= '0;
    end else if (scan_go) begin
      tile_valid <= '0;
    end else begin
      tile_valid <= tile_valid | tile_assigned;
    end
  end

  for (genvar n = 0; n < TILES; n++) begin : g_assign
    logic [3:0] k;
    logic [4:0] slot;
    logic [3:0] level;
    logic [3:0] child;
    logic [7:0] index;

    assign tile_offset[n] = 4'(n) - scan_filled;
    assign tile_assigned[n] = avail_stage && 4'(n) >= scan_filled && tile_offset[n] < third_available;

    clock_gate u_tile_gate (
      .clk       (clk),
      .enable    (tile_assigned[n]),
      .scan_en   (scan_en),
      .gated_clk (tile_clk[n])
    );

    always_ff @(posedge tile_clk[n]) begin
      k <= third_k;
      slot <= third_slot;
      level <= third_level;
      child <= third_level - 4'd1;
      index <= third_index + 8'(tile_offset[n]);
    end

    assign tile_k[n] = k;
    assign tile_slot[n] = slot;
    assign tile_level[n] = level;
    assign tile_child[n] = child;
    assign tile_index[n] = index;
    assign tile_leaf[n] = level == 4'd0;
    assign tile_buffer[n] = ~level[0];
  end

  // batch start and end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_start <= 1'b0;
      batch_running <= 1'b0;
    end else begin
      batch_start <= launch;
      if (launch) begin
        batch_running <= 1'b1;
      end else if (batch_done) begin
        batch_running <= 1'b0;
      end
    end
  end

  // load reads in two stages, the tile's node and then its rows
  logic       fetch_valid;
  logic [3:0] fetch_slot;
  logic       fetch_leaf;
  logic [3:0] fetch_k;
  logic [4:0] fetch_slot_base;
  logic [3:0] fetch_level;
  logic [3:0] fetch_child_level;
  logic [7:0] fetch_index;
  logic [7:0] child_row;
  logic [7:0] own_row;
  logic       pick_tile_valid;
  logic       pick_tile_leaf;
  logic [3:0] pick_tile_k;
  logic [4:0] pick_tile_slot;
  logic [3:0] pick_tile_level;
  logic [3:0] pick_tile_child;
  logic [7:0] pick_tile_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      leaf_read <= 1'b0;
      digest_read <= 1'b0;
      dest_write <= 1'b0;
      leaf_hold <= 1'b0;
    end else begin
      fetch_valid <= read_valid && pick_tile_valid;
      leaf_read <= fetch_valid && fetch_leaf && !fetch_slot[0];
      digest_read <= fetch_valid && !fetch_leaf;
      dest_write <= fetch_valid && !fetch_slot[0];
      if (launch) begin
        leaf_hold <= 1'b1;
      end else if (read_valid && read_slot == 4'(2 * TILES - 1)) begin
        leaf_hold <= 1'b0;
      end
    end
  end

  always_comb begin
    pick_tile_valid = 1'b0;
    pick_tile_leaf = 1'b0;
    pick_tile_k = '0;
    pick_tile_slot = '0;
    pick_tile_level = '0;
    pick_tile_child = '0;
    pick_tile_index = '0;
    for (int n = 0; n < TILES; n++) begin
      pick_tile_valid |= tile_valid[n] & read_tile[n];
      pick_tile_leaf |= tile_leaf[n] & read_tile[n];
      pick_tile_k |= tile_k[n] & {4{read_tile[n]}};
      pick_tile_slot |= tile_slot[n] & {5{read_tile[n]}};
      pick_tile_level |= tile_level[n] & {4{read_tile[n]}};
      pick_tile_child |= tile_child[n] & {4{read_tile[n]}};
      pick_tile_index |= tile_index[n] & {8{read_tile[n]}};
    end
  end

  always_ff @(posedge clk) begin
    fetch_slot <= read_slot;
    fetch_leaf <= pick_tile_leaf;
    fetch_k <= pick_tile_k;
    fetch_slot_base <= pick_tile_slot;
    fetch_level <= pick_tile_level;
    fetch_child_level <= pick_tile_child;
    fetch_index <= pick_tile_index;
  end

  node_address u_child_address (
    .k     (fetch_k),
    .slot  (fetch_slot_base),
    .level (fetch_child_level),
    .index ({fetch_index[6:0], fetch_slot[0]}),
    .row   (child_row)
  );

  node_address u_own_address (
    .k     (fetch_k),
    .slot  (fetch_slot_base),
    .level (fetch_level),
    .index (fetch_index),
    .row   (own_row)
  );

  always_ff @(posedge clk) begin
    read_buffer <= ~fetch_level[0];
    read_row <= fetch_leaf ? own_row : child_row;
    dest_tile <= fetch_slot[3:1];
    dest_buffer <= fetch_level[0];
    dest_row <= own_row;
  end

  // slot release at the status beat, one cycle after it left
  logic             head_trimmed;
  logic             releasing;
  logic [SLOTS-1:0] release_slots;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      releasing <= 1'b0;
    end else begin
      releasing <= status_sent && head_tree;
    end
  end

  always_ff @(posedge clk) begin
    release_slots <= block_mask(head_slot, head_k) & (head_trimmed ? KEPT_SLOTS : '1);
  end

  // early release of the slots that a large tree no longer uses, found by a sweep over the entries
  logic [3:0]         sweep;
  logic [ENTRIES-1:0] sweep_select;
  logic [3:0]         sweep_entry;
  logic               sweep_valid;
  logic               sweep_head;
  logic               sweep_all;
  logic [3:0]         sweep_k;
  logic [4:0]         sweep_slot;
  logic [3:0]         sweep_level;
  logic               sweep_pick;
  logic               sweep_pick_all;
  logic [3:0]         sweep_pick_k;
  logic [4:0]         sweep_pick_slot;
  logic [3:0]         sweep_pick_level;
  logic               trim;
  logic [3:0]         trim_entry;
  logic [SLOTS-1:0]   trim_slots;

  always_comb begin
    sweep_pick = 1'b0;
    sweep_pick_all = 1'b0;
    sweep_pick_k = '0;
    sweep_pick_slot = '0;
    sweep_pick_level = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      sweep_pick |= sweep_select[e] & entry_valid[e] & entry_tree[e] & ~entry_trimmed[e];
      sweep_pick_all |= entry_all[e] & sweep_select[e];
      sweep_pick_k |= entry_k[e] & {4{sweep_select[e]}};
      sweep_pick_slot |= entry_slot[e] & {5{sweep_select[e]}};
      sweep_pick_level |= done_level[e] & {4{sweep_select[e]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep <= '0;
      sweep_select <= ENTRIES'(1);
      sweep_valid <= 1'b0;
      trim <= 1'b0;
    end else begin
      sweep <= sweep + 4'd1;
      sweep_select <= {sweep_select[ENTRIES-2:0], sweep_select[ENTRIES-1]};
      sweep_valid <= sweep_pick;
      trim <= sweep_valid && sweep_k >= 4'd5 && sweep_level >= 4'd6
              && (!sweep_all || (sweep_head && emitted_levels >= 4'd5));
    end
  end

  always_ff @(posedge clk) begin
    sweep_entry <= sweep;
    sweep_head <= sweep == head;
    sweep_all <= sweep_pick_all;
    sweep_k <= sweep_pick_k;
    sweep_slot <= sweep_pick_slot;
    sweep_level <= sweep_pick_level;
    trim_entry <= sweep_entry;
    trim_slots <= block_mask(sweep_slot, sweep_k) & ~KEPT_SLOTS;
  end

  // free slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_slots <= '1;
      head <= '0;
      head_select <= ENTRIES'(1);
      tail <= '0;
      tail_select <= ENTRIES'(1);
      entries_used <= '0;
    end else begin
      free_slots <= (free_slots & ~(taking ? taking_slots : '0))
                    | (releasing ? release_slots : '0)
                    | (trim ? trim_slots : '0);
      if (taking) begin
        tail <= tail + 4'd1;
        tail_select <= {tail_select[ENTRIES-2:0], tail_select[ENTRIES-1]};
      end
      if (status_sent) begin
        head <= head + 4'd1;
        head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
      end
      entries_used <= entries_used + 5'(taking) - 5'(status_sent);
    end
  end

  // entry fields that load on a rare event sit behind their own clock gate
  logic [ENTRIES-1:0] entry_static_clk;
  logic [ENTRIES-1:0] entry_count_clk;
  logic [ENTRIES-1:0] entry_issue_clk;
  logic [ENTRIES-1:0] entry_done_clk;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic taken;
    logic closed;
    logic advanced;
    logic scanned;

    assign taken = taking && tail_select[e];
    assign closed = close && close_entry == 4'(e);
    assign advanced = launch && entry_take[e] != 4'd0;
    assign scanned = avail_stage && third_entry == 4'(e);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_in_batch[e] <= 1'b0;
        entry_take[e] <= '0;
      end else begin
        if (taken) begin
          entry_valid[e] <= 1'b1;
        end else if (status_sent && head == 4'(e)) begin
          entry_valid[e] <= 1'b0;
        end

        if (launch) begin
          entry_in_batch[e] <= entry_take[e] != 4'd0;
        end else if (batch_done) begin
          entry_in_batch[e] <= 1'b0;
        end

        if (scan_go || launch) begin
          entry_take[e] <= '0;
        end else if (scanned) begin
          entry_take[e] <= scan_take;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (taken) begin
        entry_closed[e] <= taking_closed;
        entry_code[e] <= taking_code;
        entry_trimmed[e] <= 1'b0;
      end else begin
        if (closed) begin
          entry_closed[e] <= 1'b1;
          entry_code[e] <= close_code;
        end
        if (trim && trim_entry == 4'(e)) begin
          entry_trimmed[e] <= 1'b1;
        end
      end
      if (scanned) begin
        entry_wrap[e] <= third_complete && scan_room >= third_remaining;
      end
    end

    logic        tree;
    logic        all;
    logic [2:0]  packet_type;
    logic [3:0]  k;
    logic [15:0] tag;
    logic [4:0]  slot;

    clock_gate u_static_gate (
      .clk       (clk),
      .enable    (taken),
      .scan_en   (scan_en),
      .gated_clk (entry_static_clk[e])
    );

    always_ff @(posedge entry_static_clk[e]) begin
      tree <= taking_tree;
      all <= taking_all;
      packet_type <= taking_type;
      k <= taking_k;
      tag <= taking_tag;
      slot <= taking_slot;
    end

    assign entry_tree[e] = tree;
    assign entry_all[e] = all;
    assign entry_type[e] = packet_type;
    assign entry_k[e] = k;
    assign entry_tag[e] = tag;
    assign entry_slot[e] = slot;

    logic [11:0] count;

    clock_gate u_count_gate (
      .clk       (clk),
      .enable    (taken || closed),
      .scan_en   (scan_en),
      .gated_clk (entry_count_clk[e])
    );

    always_ff @(posedge entry_count_clk[e]) begin
      count <= closed ? close_count : '0;
    end

    assign entry_count[e] = count;

    logic [3:0] next_level;
    logic [7:0] next_index;

    clock_gate u_issue_gate (
      .clk       (clk),
      .enable    (taken || advanced),
      .scan_en   (scan_en),
      .gated_clk (entry_issue_clk[e])
    );

    always_ff @(posedge entry_issue_clk[e]) begin
      if (taken) begin
        next_level <= '0;
        next_index <= '0;
      end else if (entry_wrap[e]) begin
        next_level <= next_level + 4'd1;
        next_index <= '0;
      end else begin
        next_index <= next_index + 8'(entry_take[e]);
      end
    end

    assign issue_level[e] = next_level;
    assign issue_index[e] = next_index;

    logic [3:0] complete_level;
    logic [7:0] complete_index;

    clock_gate u_done_gate (
      .clk       (clk),
      .enable    (taken || batch_done),
      .scan_en   (scan_en),
      .gated_clk (entry_done_clk[e])
    );

    always_ff @(posedge entry_done_clk[e]) begin
      complete_level <= taken ? 4'd0 : next_level;
      complete_index <= taken ? 8'd0 : next_index;
    end

    assign done_level[e] = complete_level;
    assign done_index[e] = complete_index;
  end

  // constants wait until no tree is hashing
  logic [ENTRIES-1:0] hashing;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_hashing
    assign hashing[e] = entry_valid[e] && entry_tree[e]
                        && ((entry_code[e] == STATUS_OK[1:0] && done_level[e] <= entry_k[e])
                            || entry_in_batch[e] || entry_take[e] != 4'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_idle <= 1'b0;
    end else begin
      hash_idle <= !batch_running && !(|hashing);
    end
  end

  // registered head entry for the output path, one cycle behind the table
  logic        view_valid;
  logic        view_tree;
  logic        view_closed;
  logic        view_busy;
  logic        view_trimmed;
  logic [2:0]  view_type;
  logic [3:0]  view_k;
  logic        view_all;
  logic [15:0] view_tag;
  logic [1:0]  view_code;
  logic [11:0] view_count;
  logic [4:0]  view_slot;
  logic [3:0]  view_done_level;
  logic [7:0]  view_done_index;

  always_comb begin
    view_valid = 1'b0;
    view_tree = 1'b0;
    view_closed = 1'b0;
    view_busy = 1'b0;
    view_trimmed = 1'b0;
    view_type = '0;
    view_k = '0;
    view_all = 1'b0;
    view_tag = '0;
    view_code = '0;
    view_count = '0;
    view_slot = '0;
    view_done_level = '0;
    view_done_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      view_valid |= entry_valid[e] & head_select[e];
      view_tree |= entry_tree[e] & head_select[e];
      view_closed |= entry_closed[e] & head_select[e];
      view_busy |= (entry_in_batch[e] | (entry_take[e] != 4'd0)) & head_select[e];
      view_trimmed |= entry_trimmed[e] & head_select[e];
      view_type |= entry_type[e] & {3{head_select[e]}};
      view_k |= entry_k[e] & {4{head_select[e]}};
      view_all |= entry_all[e] & head_select[e];
      view_tag |= entry_tag[e] & {16{head_select[e]}};
      view_code |= entry_code[e] & {2{head_select[e]}};
      view_count |= entry_count[e] & {12{head_select[e]}};
      view_slot |= entry_slot[e] & {5{head_select[e]}};
      view_done_level |= done_level[e] & {4{head_select[e]}};
      view_done_index |= done_index[e] & {8{head_select[e]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_closed <= 1'b0;
      head_busy <= 1'b0;
    end else begin
      head_valid <= view_valid;
      head_closed <= view_closed;
      head_busy <= view_busy;
    end
  end

  always_ff @(posedge clk) begin
    head_tree <= view_tree;
    head_trimmed <= view_trimmed;
    head_type <= view_type;
    head_k <= view_k;
    head_all <= view_all;
    head_tag <= view_tag;
    head_code <= view_code;
    head_count <= view_count;
    head_slot <= view_slot;
    head_done_level <= view_done_level;
    head_done_index <= view_done_index;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(alloc && !entry_free));
  assert property (@(posedge clk) disable iff (!rst_n) !(taking && (taking_slots & ~free_slots) != '0));
  assert property (@(posedge clk) disable iff (!rst_n) !(launch && batch_done));
  // a launched batch keeps its tile assignment from the cycle that decides it to its last load read
  assert property (@(posedge clk) disable iff (!rst_n) !(scan_go && (launch_ready || launch || leaf_hold)));
  assert property (@(posedge clk) disable iff (!rst_n) !(alloc && taking));

endmodule
