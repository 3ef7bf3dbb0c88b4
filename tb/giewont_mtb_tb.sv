`timescale 1ns/1ps

module giewont_mtb_tb;

  localparam int BEAT_LIMIT = 8192;
  localparam int INDEX_LIMIT = 512;
  localparam int SEGMENT_LIMIT = 60;
  localparam int STALL_LIMIT = 64;
  localparam int TIMED_LIMIT = 64;
  localparam int DEADLINE_LIMIT = 32;
  localparam int JOB_ENTRIES = 16;
  localparam int INITIAL_RESET_EDGES = 12;
  // a root-only tree of 32 leaves gives no beat for ten batches of about 5,500 cycles
  localparam int IDLE_LIMIT = 80000;
  localparam int CYCLE_LIMIT = 3000000;
  localparam int QUIET_CYCLES = 256;
  localparam int RATE_PERIOD = 1024;
  localparam logic [31:0] NONE = 32'hffff_ffff;

  // a throughput figure more than 1% away from the batch-level model's fails the run, and the target
  // itself is left to the sign-off goal, so that a near miss still gets its figure recorded
  localparam int MODEL_TOLERANCE_PERCENT = 1;

  localparam int IN_FULL = 0;
  localparam int IN_RANDOM = 1;
  localparam int OUT_FULL = 0;
  localparam int OUT_RANDOM = 1;
  localparam int RESET_NONE = 0;
  localparam int RESET_TRANSFER = 1;
  localparam int RESET_RANDOM = 2;
  localparam int SEGMENT_RESET_EDGES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [255:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [255:0] out_data;
  logic scan_en = 1'b0;
  logic [giewont_pkg::SCAN_CHAINS-1:0] scan_in = '0;
  logic [giewont_pkg::SCAN_CHAINS-1:0] scan_out;

  giewont_mtb dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test = "";
  int seed = 1;
  real period_ns = 0.888;
  int in_mode = IN_FULL;
  int out_mode = OUT_FULL;
  int reset_mode = RESET_NONE;

  // vectors
  logic [255:0] in_beats [BEAT_LIMIT];
  logic [255:0] out_beats [BEAT_LIMIT];
  logic [31:0] index_words [INDEX_LIMIT];
  int segments = 0;
  logic [31:0] first_status = NONE;
  logic [31:0] last_status = NONE;
  int burst_gap = 0;
  int predicted = 0;
  int stall_count = 0;
  logic [31:0] stall_beats [STALL_LIMIT];
  logic [31:0] stall_cycles [STALL_LIMIT];
  int timed_count = 0;
  logic [31:0] timed_beats [TIMED_LIMIT];
  logic [31:0] timed_anchors [TIMED_LIMIT];
  logic [31:0] timed_cycles [TIMED_LIMIT];
  int deadline_count = 0;
  logic [31:0] deadline_beats [DEADLINE_LIMIT];
  logic [31:0] deadline_anchors [DEADLINE_LIMIT];
  logic [31:0] deadline_cycles [DEADLINE_LIMIT];
  int taken_cycle [BEAT_LIMIT];
  int in_base [SEGMENT_LIMIT];
  int in_count [SEGMENT_LIMIT];
  int out_base [SEGMENT_LIMIT];
  int out_count [SEGMENT_LIMIT];
  logic [31:0] in_trigger [SEGMENT_LIMIT];
  logic [31:0] out_trigger [SEGMENT_LIMIT];

  // bench state
  bit done = 1'b0;
  int cycle = 0;
  int fall_edges = 0;
  int rise_edges = 0;
  int segment = -1;
  int in_index = 0;
  int out_index = 0;
  int sent = 0;
  int checked = 0;
  int headers = 0;
  int statuses = 0;
  int idle = 0;
  int quiet = -1;
  int stall_left = 0;
  int next_stall = 0;
  int next_timed = 0;
  int next_deadline = 0;
  int timed_edge = -1;
  bit hold_for_reset = 1'b0;
  bit held = 1'b0;
  logic [255:0] held_data = '0;
  int start_cycle = -1;
  int end_cycle = -1;
  int status_cycle = -1;
  int permutations = 0;
  bit first_burst = 1'b0;
  logic [31:0] random_state = 32'h1;
  logic [31:0] reset_random_state = 32'h1;
  int in_rate = RATE_PERIOD;
  int out_rate = RATE_PERIOD;
  event reset_request;

  // next inputs, applied at the falling edge
  logic next_in_valid = 1'b0;
  logic [255:0] next_in_data = '0;
  logic next_out_ready = 1'b0;
  logic sampled_in_ready = 1'b0;
  logic sampled_out_valid = 1'b0;
  logic [255:0] sampled_out_data = '0;
  bit sampled = 1'b0;

  function automatic logic [31:0] shuffle(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [255:0] junk(input logic [31:0] x);
    logic [255:0] beat;
    for (int n = 0; n < 8; n++) begin
      x = shuffle(x);
      beat[32*n +: 32] = x;
    end
    return beat;
  endfunction

  task automatic fail(input string reason);
    if (!done) begin
      $display("BENCH FAIL %s: %s (cycle %0d, segment %0d)", test, reason, cycle, segment);
      done = 1'b1;
      $finish;
    end
  endtask

  task automatic load_vectors();
    string stem;
    int file;
    int position;
    int in_total;
    int out_total;

    stem = {"tests/cases/", test};
    file = $fopen({stem, ".idx"}, "r");
    if (file == 0) begin
      fail({"no vectors at ", stem, ".idx"});
      return;
    end
    $fclose(file);

    for (int n = 0; n < INDEX_LIMIT; n++)
      index_words[n] = NONE;
    $readmemh({stem, ".idx"}, index_words);
    segments = index_words[0];
    first_status = index_words[1];
    last_status = index_words[2];
    burst_gap = index_words[3];
    predicted = index_words[4];
    stall_count = index_words[5];
    timed_count = index_words[6];
    deadline_count = index_words[7];
    if (segments < 1 || segments > SEGMENT_LIMIT || stall_count > STALL_LIMIT || timed_count > TIMED_LIMIT
        || deadline_count > DEADLINE_LIMIT) begin
      fail("index file out of range");
      return;
    end
    position = 8;
    for (int n = 0; n < stall_count; n++) begin
      stall_beats[n] = index_words[position];
      stall_cycles[n] = index_words[position + 1];
      position += 2;
    end
    for (int n = 0; n < timed_count; n++) begin
      timed_beats[n] = index_words[position];
      timed_anchors[n] = index_words[position + 1];
      timed_cycles[n] = index_words[position + 2];
      position += 3;
    end
    for (int n = 0; n < deadline_count; n++) begin
      deadline_beats[n] = index_words[position];
      deadline_anchors[n] = index_words[position + 1];
      deadline_cycles[n] = index_words[position + 2];
      position += 3;
    end

    in_total = 0;
    out_total = 0;
    for (int s = 0; s < segments; s++) begin
      in_base[s] = in_total;
      out_base[s] = out_total;
      in_count[s] = index_words[position];
      out_count[s] = index_words[position + 1];
      in_trigger[s] = index_words[position + 2];
      out_trigger[s] = index_words[position + 3];
      in_total += in_count[s];
      out_total += out_count[s];
      position += 4;
    end
    if (position > INDEX_LIMIT || in_total >= BEAT_LIMIT || out_total >= BEAT_LIMIT) begin
      fail("vectors larger than the bench arrays");
      return;
    end

    // all ones marks the end, so a short or long file is caught
    for (int n = 0; n < BEAT_LIMIT; n++) begin
      in_beats[n] = '1;
      out_beats[n] = '1;
    end
    $readmemh({stem, "_in.hex"}, in_beats);
    $readmemh({stem, "_out.hex"}, out_beats);
    if (in_beats[in_total] !== '1 || (in_total > 0 && in_beats[in_total - 1] === '1))
      fail("input vectors do not match the index");
    if (out_beats[out_total] !== '1 || (out_total > 0 && out_beats[out_total - 1] === '1))
      fail("output vectors do not match the index");
    $display("run %s: %0d segments, %0d input beats, %0d expected output beats", test, segments, in_total, out_total);
  endtask

  // setup, clock and reset
  initial begin
    // gate-level runs start from random or all-ones flops, where the reset synchronizer can start
    // released, so the design's assertions wait until the first reset has reached every flop
    $assertoff;

    if (!$value$plusargs("test=%s", test))
      fail("no +test given");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    random_state = shuffle(32'h9e37_79b9 ^ seed);
    reset_random_state = shuffle(32'h7f4a_7c15 ^ (seed * 7 + 1));

    if (test == "traffic") begin
      in_mode = IN_RANDOM;
      out_mode = OUT_RANDOM;
    end else if (test == "reset_transfer") begin
      reset_mode = RESET_TRANSFER;
    end else if (test == "reset_random") begin
      reset_mode = RESET_RANDOM;
      out_mode = OUT_RANDOM;
    end else if (test != "workload" && test != "stream_128" && test != "stream_16" && test != "stream_4"
                 && test != "stream_2" && test != "stream_1" && test != "mixed_256_4" && test != "mixed_128_1"
                 && test != "errors") begin
      fail({"unknown test ", test});
    end
    if (!done)
      load_vectors();

    if (!done) begin
      fork
        forever #(period_ns / 2.0) clk = ~clk;
        drive_reset();
      join
    end
  end

  task automatic drive_reset();
    real fall_offset [12] = '{0.2, 0.9, 1.6, 2.3, 3.7, 4.4, 0.3, 1.1, 1.8, 2.6, 3.4, 5.7};
    int length [12] = '{8, 9, 10, 12, 8, 16, 8, 11, 8, 9, 10, 8};
    real rise_offset [12] = '{0.4, 0.1, 0.9, 0.6, 0.3, 0.8, 0.2, 0.7, 0.5, 0.95, 0.05, 0.4};
    int wait_cycles;

    rst_n = 1'b0;
    repeat (INITIAL_RESET_EDGES) @(posedge clk);
    $asserton;
    #(0.4 * period_ns) rst_n = 1'b1;

    // every segment but the last ends in a reset
    for (int episode = 0; episode < segments - 1; episode++) begin
      if (reset_mode == RESET_TRANSFER) begin
        @(reset_request);
        #(fall_offset[episode % 12] * period_ns) rst_n = 1'b0;
        repeat (length[episode % 12]) @(posedge clk);
        #(rise_offset[episode % 12] * period_ns) rst_n = 1'b1;
      end else if (reset_mode == RESET_RANDOM) begin
        reset_random_state = shuffle(reset_random_state);
        wait_cycles = 40 + reset_random_state % 12000;
        repeat (wait_cycles) @(posedge clk);
        reset_random_state = shuffle(reset_random_state);
        #((1 + reset_random_state % 98) * period_ns / 100.0) rst_n = 1'b0;
        repeat (8) @(posedge clk);
        reset_random_state = shuffle(reset_random_state);
        #((1 + reset_random_state % 98) * period_ns / 100.0) rst_n = 1'b1;
      end else begin
        @(reset_request);
        #(0.3 * period_ns) rst_n = 1'b0;
        repeat (SEGMENT_RESET_EDGES) @(posedge clk);
        #(0.4 * period_ns) rst_n = 1'b1;
      end
    end
  endtask

  // inputs change only at the falling edge, so an output that follows an input within the cycle is seen
  always @(negedge clk) begin
    if (!done) begin
      sampled_in_ready = in_ready;
      sampled_out_valid = out_valid;
      sampled_out_data = out_data;
      sampled = 1'b1;
      in_valid <= next_in_valid;
      in_data <= next_in_data;
      out_ready <= next_out_ready;
    end
  end

  always @(posedge clk) begin
    if (!done)
      edge_step();
  end

  task automatic edge_step();
    bit guard;
    bit accepted;
    bit switched;
    bit ready;
    logic [255:0] expected;

    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("cycle limit reached");
      return;
    end

    // reset window
    if (!rst_n) begin
      if (rise_edges > 0)
        fall_edges = 0;
      rise_edges = 0;
      fall_edges++;
    end else begin
      rise_edges++;
    end
    guard = fall_edges >= 3 && rise_edges <= 2;

    if (guard && in_ready !== 1'b0) begin
      fail("in_ready high while the input logic is in reset");
      return;
    end
    if (guard && out_valid !== 1'b0) begin
      fail("out_valid high while the output logic is in reset");
      return;
    end

    // outputs change only at the rising edge
    if (segment >= 0 && sampled) begin
      if (in_ready !== sampled_in_ready || out_valid !== sampled_out_valid || out_data !== sampled_out_data) begin
        fail("an output changed between rising edges");
        return;
      end
    end

    // segment switch, once the logic behind both ports is surely in reset
    switched = 1'b0;
    if (!rst_n && fall_edges == 3) begin
      if (segment >= 0)
        $display("segment %0d cut by reset after %0d of %0d input and %0d of %0d output beats",
                 segment, in_index, in_count[segment], out_index, out_count[segment]);
      segment++;
      if (segment >= segments) begin
        fail("reset after the last segment");
        return;
      end
      in_index = 0;
      out_index = 0;
      headers = 0;
      statuses = 0;
      held = 1'b0;
      stall_left = 0;
      next_stall = 0;
      hold_for_reset = 1'b0;
      idle = 0;
      quiet = -1;
      timed_edge = -1;
      while (next_timed < timed_count && timed_beats[next_timed] < in_base[segment])
        next_timed++;
      while (next_deadline < deadline_count && deadline_beats[next_deadline] < out_base[segment])
        next_deadline++;
      switched = 1'b1;
    end

    accepted = 1'b0;
    if (segment >= 0 && !guard && !switched) begin
      if ($isunknown({in_ready, out_valid})) begin
        fail("unknown value on in_ready or out_valid");
        return;
      end

      // a timed beat must go at the first edge that offers it
      if (cycle == timed_edge && !(in_valid && in_ready)) begin
        fail($sformatf("input beat %0d not taken at its timed edge", in_index));
        return;
      end

      // input transfer
      if (in_valid && in_ready) begin
        accepted = 1'b1;
        if (in_data[255]) begin
          headers++;
          if (headers - statuses > JOB_ENTRIES) begin
            fail($sformatf("header %0d accepted with %0d packets already in flight", in_index, headers - 1 - statuses));
            return;
          end
        end
        if (reset_mode != RESET_NONE && in_index == 0)
          $display("segment %0d took its first beat at rising edge %0d after rst_n rose", segment, rise_edges);
        if (reset_mode == RESET_TRANSFER && in_index == in_trigger[segment])
          -> reset_request;
        taken_cycle[in_base[segment] + in_index] = cycle;
        in_index++;
        sent++;
        idle = 0;
      end

      // output transfer
      if (held && out_valid !== 1'b1) begin
        fail($sformatf("out_valid fell before beat %0d was taken", out_index));
        return;
      end
      if (held && out_data !== held_data) begin
        fail($sformatf("beat %0d changed while out_ready was low", out_index));
        return;
      end
      if (out_valid && out_ready) begin
        if (quiet >= 0 || out_index >= out_count[segment]) begin
          fail($sformatf("extra output beat %h", out_data));
          return;
        end
        expected = out_beats[out_base[segment] + out_index];
        if (out_data !== expected) begin
          fail($sformatf("beat %0d expected %h seen %h", out_index, expected, out_data));
          return;
        end
        if (out_data[255])
          statuses++;
        if (next_deadline < deadline_count && deadline_beats[next_deadline] == out_base[segment] + out_index) begin
          check_deadline();
          if (done)
            return;
        end
        if (segment == segments - 1 && out_index >= first_status && out_index <= last_status && out_data[255])
          count_status(out_data[251:248]);
        if (reset_mode == RESET_TRANSFER && out_index == out_trigger[segment]) begin
          hold_for_reset = 1'b1;
          -> reset_request;
        end
        if (segment == segments - 1 && next_stall < stall_count && out_index == stall_beats[next_stall]) begin
          stall_left = stall_cycles[next_stall];
          next_stall++;
        end
        out_index++;
        checked++;
        idle = 0;
      end
      held = out_valid && !out_ready;
      held_data = out_data;

      // watchdog
      if (held)
        idle = 0;
      else
        idle++;
      if (idle > IDLE_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles, %0d of %0d input and %0d of %0d output beats done",
                       IDLE_LIMIT, in_index, in_count[segment], out_index, out_count[segment]));
        return;
      end

      // end of run, or of a segment that the bench itself ends with a reset
      if (quiet == -1 && in_index == in_count[segment] && out_index == out_count[segment]
          && (segment == segments - 1 || reset_mode == RESET_NONE))
        quiet = 0;
      else if (quiet >= 0)
        quiet++;
      if (quiet == QUIET_CYCLES && segment == segments - 1) begin
        finish_run();
        return;
      end
      if (quiet == QUIET_CYCLES) begin
        quiet = -2;
        -> reset_request;
      end
    end

    // traffic rates
    if (cycle % RATE_PERIOD == 0) begin
      random_state = shuffle(random_state);
      case (random_state[1:0])
        2'd0: out_rate = RATE_PERIOD / 8;
        2'd1: out_rate = RATE_PERIOD / 2;
        2'd2: out_rate = RATE_PERIOD * 7 / 8;
        2'd3: out_rate = RATE_PERIOD;
      endcase
      in_rate = random_state[2] ? RATE_PERIOD / 4 : RATE_PERIOD * 3 / 4;
    end

    // timed beat, held back until its anchor's edge plus its cycles
    if (segment >= 0 && (switched || accepted) && next_timed < timed_count
        && timed_beats[next_timed] == in_base[segment] + in_index) begin
      timed_edge = taken_cycle[timed_anchors[next_timed]] + timed_cycles[next_timed];
      next_timed++;
      if (timed_edge <= cycle) begin
        fail($sformatf("input beat %0d is due before it can be offered", in_index));
        return;
      end
    end

    // input driver
    random_state = shuffle(random_state);
    if (segment >= 0 && (switched || !in_valid || accepted)) begin
      if (cycle + 1 < timed_edge) begin
        next_in_valid = 1'b0;
        next_in_data = junk(random_state);
      end else if (in_index < in_count[segment] && (in_mode == IN_FULL || random_state % RATE_PERIOD < in_rate)) begin
        next_in_valid = 1'b1;
        next_in_data = in_beats[in_base[segment] + in_index];
      end else begin
        next_in_valid = 1'b0;
        next_in_data = junk(random_state);
      end
    end

    // output driver
    random_state = shuffle(random_state);
    if (stall_left > 0)
      stall_left--;
    case (out_mode)
      OUT_RANDOM: ready = random_state % RATE_PERIOD < out_rate && stall_left == 0;
      default: ready = 1'b1;
    endcase
    if (hold_for_reset)
      ready = 1'b0;
    if (quiet >= 0)
      ready = 1'b1;
    next_out_ready = ready;
  endtask

  // output beat against the input beat that it waits for
  task automatic check_deadline();
    int anchor;
    int elapsed;

    anchor = deadline_anchors[next_deadline] - in_base[segment];
    if (anchor < 0 || anchor >= in_index) begin
      fail($sformatf("beat %0d left before input beat %0d was taken", out_index, anchor));
      return;
    end
    elapsed = cycle - taken_cycle[deadline_anchors[next_deadline]];
    $display("segment %0d: beat %0d left %0d cycles after input beat %0d, at most %0d allowed",
             segment, out_index, elapsed, anchor, deadline_cycles[next_deadline]);
    if (elapsed > deadline_cycles[next_deadline]) begin
      fail($sformatf("beat %0d left %0d cycles after input beat %0d, over the %0d allowed",
                     out_index, elapsed, anchor, deadline_cycles[next_deadline]));
      return;
    end
    next_deadline++;
  endtask

  // trees that finish in the same batch as the first leave their status beats in one burst, and were
  // hashed before the window opened, so the window opens at the last status beat of that burst
  task automatic count_status(input logic [3:0] k);
    if (start_cycle < 0 || (first_burst && cycle - status_cycle <= burst_gap)) begin
      start_cycle = cycle;
      first_burst = 1'b1;
    end else begin
      first_burst = 1'b0;
      permutations += (2 << k) - 1;
      end_cycle = cycle;
    end
    status_cycle = cycle;
  endtask

  task automatic finish_run();
    int cycles;
    int figure;

    $display("checked %0d output beats, sent %0d input beats, %0d cycles", checked, sent, cycle);
    if (first_status != NONE) begin
      if (start_cycle < 0 || end_cycle <= start_cycle || permutations == 0) begin
        fail("no throughput window");
        return;
      end
      cycles = end_cycle - start_cycle;
      figure = (cycles + permutations / 2) / permutations;
      $display("%0d cycles from the end of the first burst of status beats to the last tree's for %0d permutations, %0d per permutation in the batch-level model",
               cycles, permutations, predicted);
      $display("FIGURE cycles_per_permutation %0d", figure);
      if (figure * 100 > predicted * (100 + MODEL_TOLERANCE_PERCENT)
          || figure * 100 < predicted * (100 - MODEL_TOLERANCE_PERCENT)) begin
        fail($sformatf("%0d cycles per permutation against %0d in the batch-level model", figure, predicted));
        return;
      end
    end
    $display("BENCH PASS");
    done = 1'b1;
    $finish;
  endtask

endmodule
