// Tomintoul-MD top-level testbench
`timescale 1ns / 1ps

module tomintoul_tb;

  localparam int COEF_DEPTH = 16384;
  localparam int SMP_DEPTH = 262144;
  localparam int LLR_DEPTH = 131072;
  localparam int SLOT_DEPTH = 512;
  localparam int MAX_BUNDLES = 69;
  localparam int FRAME_CYCLES = 6;
  localparam int MIN_LATENCY = 16;
  localparam int BUFFER_DEPTH = 256;
  localparam int OUTSTANDING_MAX = 260;
  localparam int COEF_SLACK = 3;
  localparam int FILL_CYCLES = 2100;
  localparam int TAIL_CYCLES = 400;
  localparam int STALL_LIMIT = 6000;
  localparam int ERROR_LIMIT = 10;
  localparam int OUTSIDE_WAIT = 12;
  localparam int OUTSIDE_ROOM = 248;
  localparam int SLOT_NUMBERS = 16;

  // An offered sample beat waits at most two frames for admission. A header also waits for the slot before it
  // to drain (about 30 cycles, allowed twice over) and for its table, written one beat a cycle once the table
  // before it is released, and the faults case has one of 70 bundles.
  localparam int DRAIN_CYCLES = 64;
  localparam int SAMPLE_WAIT = 2 * FRAME_CYCLES + DRAIN_CYCLES + 5 * (MAX_BUNDLES + 1);
  localparam int WATCHDOG_CYCLES = 400000;
  localparam int RESYNC_CYCLES = 1000000;
  localparam real CARRIER_RATE_PER_NS = 0.092;
  localparam logic [195:0] LLR_SENTINEL = {4'hf, {32{6'b100000}}};

  typedef enum int {PACE_FULL, PACE_RANDOM, PACE_CARRIER, PACE_STOP} pace_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_SEGMENTS} ready_t;

  // ports
  logic clk;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;
  logic smp_valid;
  logic smp_header;
  logic [95:0] smp_data;
  wire smp_ready;
  logic coef_valid;
  logic coef_last;
  logic [127:0] coef_data;
  wire coef_ready;
  wire llr_valid;
  wire [191:0] llr_data;
  wire [3:0] llr_slot;
  logic llr_ready;

  tomintoul dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_valid  (smp_valid),
    .smp_header (smp_header),
    .smp_data   (smp_data),
    .smp_ready  (smp_ready),
    .coef_valid (coef_valid),
    .coef_last  (coef_last),
    .coef_data  (coef_data),
    .coef_ready (coef_ready),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .llr_slot   (llr_slot),
    .llr_ready  (llr_ready)
  );

  real clock_period_ns;

  // case vectors
  logic [131:0] coef_words [COEF_DEPTH];
  logic [99:0] smp_words [SMP_DEPTH];
  logic [195:0] llr_words [LLR_DEPTH];
  logic [31:0] counts [3];
  int coef_count;
  int smp_count;
  int llr_count;
  string case_folder;
  string case_name;
  string load_name;
  bit load_pending;

  // case plan
  int smp_llr [SMP_DEPTH];
  int llr_smp [LLR_DEPTH];
  bit smp_outside [SMP_DEPTH];
  int table_end [SLOT_DEPTH];
  int table_bundles [SLOT_DEPTH];
  bit table_bad [SLOT_DEPTH];
  int table_count;
  int slot_header [SLOT_DEPTH];
  int slot_first [SLOT_DEPTH];
  int slot_length [SLOT_DEPTH];
  int slot_full [SLOT_DEPTH];
  bit slot_good [SLOT_DEPTH];
  int slot_count;
  logic [31:0] slot_words [4 * SLOT_DEPTH + 1];

  // run state
  string test_name;
  int unsigned seed;
  logic [31:0] random_state;
  int cycle;
  int errors;
  logic [3:0] rst_history;
  bit sync_rules;
  int reset_low_edge;
  int reset_high_edge;
  bit reset_seen;
  bit in_reset;
  bit reset_released;
  bit stream_live;
  int stream_start;
  bit junk_valid;
  bit smp_real;
  bit coef_real;
  int smp_taken;
  int coef_taken;
  int llr_taken;
  int llr_due;
  int released;
  int last_progress;
  int ready_low_run;
  bit fill_checked;
  int smp_accept_cycle [SMP_DEPTH];
  int outside_wait;
  int outside_checked;
  int outside_longest;
  int sample_wait;
  int sample_longest;
  int watchdog_cycles;
  int llr_cycle [LLR_DEPTH];
  logic seen_smp_ready;
  logic seen_coef_ready;
  logic seen_llr_valid;
  logic [191:0] seen_llr_data;
  logic [3:0] seen_llr_slot;

  // table release at the ports
  logic [7:0] ready_history;
  int taken_history [8];
  bit ready_dropped;
  int release_slot;
  int release_offered;
  int release_checked;
  int release_due;

  // stimulus modes
  pace_t smp_pace;
  pace_t coef_pace;
  int smp_percent;
  int coef_percent;
  real carrier_step;
  real carrier_credit;
  ready_t ready_mode;
  int ready_percent;
  int segment_end;
  int outside_beats;

  // reporting
  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_LIMIT) $display("BENCH FAIL cycle %0d (%s, case %s): %s", cycle, test_name, case_name, message);
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (next_random() % 100) < percent;
  endfunction

  // case loading
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string directory;
    directory = {case_folder, name, "/"};
    case_name = name;
    foreach (counts[i]) counts[i] = '1;
    if (!file_exists({directory, "count.hex"}) || !file_exists({directory, "coef.hex"}) ||
        !file_exists({directory, "smp.hex"}) || !file_exists({directory, "llr.hex"})) begin
      fail({"vector files missing in ", directory});
      finish_run();
    end
    $readmemh({directory, "count.hex"}, counts);
    coef_count = int'(counts[0]);
    smp_count = int'(counts[1]);
    llr_count = int'(counts[2]);
    if (coef_count < 0 || coef_count >= COEF_DEPTH || smp_count < 0 || smp_count >= SMP_DEPTH ||
        llr_count < 0 || llr_count >= LLR_DEPTH) begin
      fail($sformatf("counts %0d %0d %0d out of the bench's range", coef_count, smp_count, llr_count));
      finish_run();
    end

    // One sentinel past each stream's end shows a file longer than its count.
    coef_words[coef_count] = '1;
    smp_words[smp_count] = '1;
    llr_words[llr_count] = LLR_SENTINEL;
    if (coef_count > 0) coef_words[coef_count - 1] = '1;
    if (smp_count > 0) smp_words[smp_count - 1] = '1;
    if (llr_count > 0) llr_words[llr_count - 1] = LLR_SENTINEL;
    $readmemh({directory, "coef.hex"}, coef_words);
    $readmemh({directory, "smp.hex"}, smp_words);
    $readmemh({directory, "llr.hex"}, llr_words);
    if (coef_words[coef_count] !== '1 || smp_words[smp_count] !== '1 || llr_words[llr_count] !== LLR_SENTINEL)
      fail("a vector file holds more beats than count.hex gives");
    if ((coef_count > 0 && coef_words[coef_count - 1][131:129] !== 3'd0) ||
        (smp_count > 0 && smp_words[smp_count - 1][99:97] !== 3'd0) ||
        (llr_count > 0 && llr_words[llr_count - 1] === LLR_SENTINEL))
      fail("a vector file holds fewer beats than count.hex gives");
    plan_case();
    if (file_exists({directory, "slots.hex"})) check_slot_file({directory, "slots.hex"});
    if (outside_beats > 0) add_outside_beats(outside_beats);
  endtask

  // slots.hex gives the sample index, first LLR index, LLR count and slot number of every header
  task automatic check_slot_file(input string path);
    slot_words[4 * slot_count] = '1;
    $readmemh(path, slot_words);
    if (slot_words[4 * slot_count] !== '1) fail("slots.hex lists more headers than the sample stream holds");
    for (int s = 0; s < slot_count; s++)
      if (slot_words[4 * s] !== slot_header[s] || slot_words[4 * s + 1] !== slot_first[s] ||
          slot_words[4 * s + 2] !== slot_length[s] || slot_words[4 * s + 3] !== s % SLOT_NUMBERS)
        fail($sformatf("slot %0d: slots.hex gives %0d %0d %0d %0d, headers and tables give %0d %0d %0d %0d", s,
                       slot_words[4 * s], slot_words[4 * s + 1], slot_words[4 * s + 2], slot_words[4 * s + 3],
                       slot_header[s], slot_first[s], slot_length[s], s % SLOT_NUMBERS));
  endtask

  // Extra beats with smp_header low before the first header and after every good slot that has all its beats,
  // 1 to most_beats each. After a short slot they would become the slot's own beats.
  task automatic add_outside_beats(input int most_beats);
    logic [99:0] stream [$];
    int slot;
    int extra;
    slot = 0;
    for (int i = 0; i <= smp_count; i++) begin
      if ((i == 0) || (slot < slot_count && slot_good[slot] && slot_length[slot] == slot_full[slot] &&
                       i == slot_header[slot] + slot_length[slot] + 1)) begin
        extra = 1 + int'(next_random() % most_beats);
        repeat (extra) stream.push_back({4'd0, next_random(), next_random(), next_random()});
      end
      while (slot < slot_count && i >= slot_header[slot] + slot_length[slot] + 1) slot++;
      if (i < smp_count) stream.push_back(smp_words[i]);
    end
    if (stream.size() >= SMP_DEPTH) begin
      fail("too many sample beats for the bench");
      finish_run();
    end
    smp_count = stream.size();
    foreach (stream[i]) smp_words[i] = stream[i];
    plan_case();
  endtask

  // Slot plan from the headers and tables, kept apart from the expected stream so that the two can be compared.
  task automatic plan_case();
    bit outside;
    int misnumbered;
    int beats;
    int remaining;
    int next_llr;
    logic [95:0] header;
    int bundles;
    int last_rbs;
    int symbols;
    table_count = 0;
    beats = 0;
    for (int i = 0; i < coef_count; i++) begin
      beats++;
      if (coef_words[i][128]) begin
        if (table_count == SLOT_DEPTH) begin
          fail("too many tables for the bench");
          finish_run();
        end
        table_end[table_count] = i;
        table_bundles[table_count] = beats / 5;
        table_bad[table_count] = (beats % 5 != 0) || (beats > 5 * MAX_BUNDLES);
        table_count++;
        beats = 0;
      end
    end

    // Beats before the first header and after a good slot's last beat are outside a slot with nothing
    // ahead of them that may wait. Those after a bad header may queue behind that header.
    slot_count = 0;
    remaining = 0;
    next_llr = 0;
    misnumbered = 0;
    outside = 1'b1;
    for (int i = 0; i < smp_count; i++) begin
      smp_llr[i] = -1;
      smp_outside[i] = 1'b0;
      if (remaining > 0 && !smp_words[i][96]) begin
        smp_llr[i] = next_llr;
        llr_smp[next_llr] = i;
        if (next_llr < llr_count && llr_words[next_llr][195:192] !== 4'(slot_count - 1)) misnumbered++;
        next_llr++;
        remaining--;
        outside = remaining == 0;
      end else if (!smp_words[i][96]) begin
        smp_outside[i] = outside;
      end else begin
        // A header before the slot has all its beats ends it short
        if (remaining > 0) slot_length[slot_count - 1] -= remaining;
        remaining = 0;
        outside = 1'b0;
        if (slot_count == SLOT_DEPTH || slot_count >= table_count) begin
          fail($sformatf("header at sample beat %0d has no table", i));
          finish_run();
        end
        header = smp_words[i][95:0];
        bundles = int'(header[18:12]);
        last_rbs = int'(header[21:19]);
        symbols = int'(header[25:22]);
        slot_header[slot_count] = i;
        slot_first[slot_count] = next_llr;
        slot_good[slot_count] = $countones(header[3:0]) == 2 && bundles >= 1 && bundles <= MAX_BUNDLES &&
                                last_rbs >= 1 && last_rbs <= 4 && symbols >= 1 && symbols <= 14 &&
                                !table_bad[slot_count] && bundles <= table_bundles[slot_count];
        slot_full[slot_count] = slot_good[slot_count] ? symbols * (48 * (bundles - 1) + 12 * last_rbs) : 0;
        slot_length[slot_count] = slot_full[slot_count];
        remaining = slot_length[slot_count];
        slot_count++;
      end
    end
    release_due = 0;
    for (int s = 0; s + 2 < table_count && s < slot_count; s++)
      if (slot_good[s] && slot_length[s] > 0) release_due++;
    if (misnumbered > 0) fail($sformatf("llr.hex gives %0d LLR beats a slot number other than their header's", misnumbered));
    if (next_llr + remaining != llr_count)
      fail($sformatf("headers and tables give %0d LLR beats, count.hex gives %0d", next_llr + remaining, llr_count));
    if (remaining > 0) begin
      fail("the last slot runs past the end of the sample stream");
      finish_run();
    end
  endtask

  // A slot whose LLR beats all leave with llr_ready high releases its table two edges before its last beat is
  // offered. With both tables complete and one beat of the table after them taken, coef_ready rises after that edge.
  task automatic check_release(input int beat);
    int past;
    while (release_slot < slot_count && (!slot_good[release_slot] || slot_length[release_slot] == 0 ||
                                         slot_first[release_slot] + slot_length[release_slot] - 1 < beat))
      release_slot++;
    if (release_slot >= slot_count || slot_first[release_slot] + slot_length[release_slot] - 1 != beat) return;
    if (!stream_live || ready_dropped || coef_pace != PACE_FULL || release_slot + 2 >= table_count || cycle < 8) return;

    // beats past the next table's coef_last, taken by edge n-3
    past = taken_history[(cycle - 3) % 8] - table_end[release_slot + 1] - 1;
    if (past != 1) return;
    release_checked++;
    if (ready_history[3] || !ready_history[2])
      fail($sformatf("slot %0d: last LLR beat offered after edge %0d, coef_ready %b after edge %0d and %b after edge %0d, expected 0 then 1",
                     release_slot, cycle, ready_history[3], cycle - 3, ready_history[2], cycle - 2));
  endtask

  // The cycle process loads the case at the end of its next cycle. Loading there keeps one copy of the
  // loader, because the simulator inlines a task at every call.
  task automatic request_load(input string name);
    load_name = name;
    load_pending = 1'b1;
  endtask

  // stream control
  task automatic start_streams(input int first_cycle);
    stream_live = 1'b1;
    stream_start = first_cycle;
    smp_real = 1'b0;
    coef_real = 1'b0;
    smp_taken = 0;
    coef_taken = 0;
    llr_taken = 0;
    llr_due = 0;
    released = 0;
    ready_dropped = 1'b0;
    release_slot = 0;
    release_offered = -1;
    release_checked = 0;
    carrier_credit = 1.0;
    last_progress = cycle;
  endtask

  function automatic bit streams_done();
    return smp_taken == smp_count && coef_taken == coef_count && llr_taken == llr_count;
  endfunction

  // Inputs change only at the falling edge, so every output seen here is the value the next rising edge samples.
  // The test sequence waits on cycle_done and so always acts after this cycle's checks and drives.
  event cycle_done;

  // The clock and the cycle process start from the test sequence, after the bench state is set. A gate-level
  // run may start clk at one, and a cycle process already waiting would take the first fall as a cycle.
  task automatic start_clock();
    clk = 1'b0;
    fork
      forever #(clock_period_ns / 2.0) clk = ~clk;
      forever begin
        @(negedge clk);
        cycle_work();
        -> cycle_done;
      end
    join_none
  endtask

  task automatic wait_cycle();
    @(cycle_done);
  endtask

  task automatic cycle_work();
    bit smp_fire;
    bit coef_fire;
    bit llr_fire;
    bit llr_held;
    logic [191:0] held_data;
    logic [3:0] held_slot;
    int j;
    int i;
    int limit;

    cycle++;
    rst_history = {rst_history[2:0], rst_n};
    if (!rst_history[0] && rst_history[1]) reset_low_edge = cycle;
    if (rst_history[0] && !rst_history[1]) reset_high_edge = cycle;

    // transfers at this rising edge
    smp_fire = reset_seen && smp_valid && seen_smp_ready;
    coef_fire = reset_seen && coef_valid && seen_coef_ready;
    llr_fire = reset_seen && seen_llr_valid && llr_ready;
    llr_held = reset_seen && seen_llr_valid && !llr_ready;
    held_data = seen_llr_data;
    held_slot = seen_llr_slot;

    // A beat outside a slot must not wait for the slot before it to drain. The slot's last beats can still
    // wait a frame each for admission, and the soft-bit buffer for room, so only a long wait is an error.
    if (stream_live && !in_reset && smp_real && smp_valid && !smp_fire && smp_outside[smp_taken] &&
        llr_due - llr_taken < OUTSIDE_ROOM) begin
      outside_wait++;
      if (outside_wait == OUTSIDE_WAIT)
        fail($sformatf("sample beat %0d, outside a slot, offered for %0d cycles without being taken", smp_taken, outside_wait));
    end
    if (smp_fire && smp_real && smp_outside[smp_taken]) begin
      outside_checked++;
      if (outside_wait > outside_longest) outside_longest = outside_wait;
    end
    if (smp_fire || !smp_real) outside_wait = 0;

    // Any offered sample beat, with the coefficients at full pace and room in the soft-bit buffer
    if (stream_live && !in_reset && smp_real && smp_valid && !smp_fire && coef_pace == PACE_FULL &&
        llr_due - llr_taken < OUTSIDE_ROOM) begin
      sample_wait++;
      if (sample_wait > sample_longest) sample_longest = sample_wait;
      if (sample_wait == SAMPLE_WAIT)
        fail($sformatf("sample beat %0d offered for %0d cycles without being taken", smp_taken, sample_wait));
    end else begin
      sample_wait = 0;
    end

    if (smp_fire && smp_real) begin
      smp_accept_cycle[smp_taken] = cycle;
      if (smp_llr[smp_taken] >= 0) llr_due = smp_llr[smp_taken] + 1;
      smp_taken++;
      last_progress = cycle;
    end
    if (coef_fire && coef_real) begin
      coef_taken++;
      last_progress = cycle;
    end
    if (llr_fire) begin
      if (llr_taken >= llr_count) begin
        fail($sformatf("LLR beat taken after all %0d expected beats", llr_count));
      end else begin
        if (seen_llr_data !== llr_words[llr_taken][191:0]) begin
          fail($sformatf("LLR beat %0d (sample beat %0d) differs", llr_taken, llr_smp[llr_taken]));
          for (int layer = 0; layer < 4; layer++)
            if (seen_llr_data[48 * layer +: 48] !== llr_words[llr_taken][48 * layer +: 48])
              $display("  layer %0d: got %012h expected %012h", layer, seen_llr_data[48 * layer +: 48],
                       llr_words[llr_taken][48 * layer +: 48]);
        end
        if (seen_llr_slot !== llr_words[llr_taken][195:192])
          fail($sformatf("LLR beat %0d (sample beat %0d) has llr_slot %0d, expected %0d", llr_taken,
                         llr_smp[llr_taken], seen_llr_slot, llr_words[llr_taken][195:192]));
      end
      if (llr_taken < llr_count) llr_cycle[llr_taken] = cycle;
      llr_taken++;
      last_progress = cycle;
    end
    ready_low_run = llr_ready ? 0 : ready_low_run + 1;
    if (!llr_ready) ready_dropped = 1'b1;

    // Reset window. With rst_n sampled low at edge n, the ports close after edge n+2 and stay closed until
    // the edge after the second one sampled high. Outputs of the first reset are judged from edge n+3, because
    // the synchronizer itself starts from an unknown state.
    in_reset = sync_rules && !rst_history[2];
    reset_released = sync_rules && rst_history[1] && rst_history[2] && !rst_history[3];
    if (sync_rules && !rst_history[3]) reset_seen = 1'b1;

    // outputs after this edge
    seen_smp_ready = smp_ready;
    seen_coef_ready = coef_ready;
    seen_llr_valid = llr_valid;
    seen_llr_data = llr_data;
    seen_llr_slot = llr_slot;
    ready_history = {ready_history[6:0], coef_ready === 1'b1};
    taken_history[cycle % 8] = coef_taken;

    if (reset_seen && in_reset) begin
      if (smp_ready !== 1'b0 || coef_ready !== 1'b0 || llr_valid !== 1'b0)
        fail($sformatf("smp_ready %b coef_ready %b llr_valid %b after edge %0d, rst_n sampled low from edge %0d, high from %0d",
                       smp_ready, coef_ready, llr_valid, cycle, reset_low_edge, reset_high_edge));
    end else if (reset_seen) begin
      if ($isunknown({smp_ready, coef_ready, llr_valid}))
        fail($sformatf("unknown handshake output: smp_ready %b coef_ready %b llr_valid %b", smp_ready, coef_ready, llr_valid));
      if (reset_released && (smp_ready !== 1'b1 || coef_ready !== 1'b1))
        fail($sformatf("smp_ready %b coef_ready %b at the second edge after reset release", smp_ready, coef_ready));

      // an offered beat stays until taken
      if (llr_held && llr_valid !== 1'b1) fail($sformatf("llr_valid fell before LLR beat %0d was taken", llr_taken));
      if (llr_held && llr_data !== held_data) fail($sformatf("llr_data changed before LLR beat %0d was taken", llr_taken));
      if (llr_held && llr_slot !== held_slot) fail($sformatf("llr_slot changed before LLR beat %0d was taken", llr_taken));

      // no beat before its sample
      if (llr_valid === 1'b1) begin
        j = llr_taken;
        if (j != release_offered) begin
          release_offered = j;
          check_release(j);
        end
        if (j >= llr_count) begin
          fail("llr_valid high with no LLR beat due");
        end else begin
          i = llr_smp[j];
          if (i >= smp_taken) fail($sformatf("LLR beat %0d offered before its sample beat %0d was taken", j, i));
          else if (cycle - smp_accept_cycle[i] < MIN_LATENCY)
            fail($sformatf("LLR beat %0d offered %0d cycles after its sample", j, cycle - smp_accept_cycle[i]));
        end
      end

      // input run-ahead bounds
      if (stream_live) begin
        while (released < slot_count && smp_taken > slot_header[released] + slot_length[released]) released++;
        limit = released + 1 < table_count ? table_end[released + 1] + 1 + COEF_SLACK : coef_count;
        if (coef_taken > limit)
          fail($sformatf("coefficient beat %0d taken while both tables are in use", coef_taken - 1));
        if (llr_due - llr_taken > OUTSTANDING_MAX)
          fail($sformatf("%0d subcarriers taken beyond the LLR output", llr_due - llr_taken));
        if (ready_low_run >= FILL_CYCLES && smp_pace == PACE_FULL && llr_count - llr_due >= 16) begin
          fill_checked = 1'b1;
          if (llr_due - llr_taken < BUFFER_DEPTH)
            fail($sformatf("only %0d subcarriers held after %0d cycles of llr_ready low", llr_due - llr_taken, ready_low_run));
        end
      end
    end

    if (cycle - last_progress > STALL_LIMIT && stream_live && !streams_done()) begin
      fail($sformatf("no progress for %0d cycles: %0d/%0d sample, %0d/%0d coefficient, %0d/%0d LLR beats",
                     STALL_LIMIT, smp_taken, smp_count, coef_taken, coef_count, llr_taken, llr_count));
      finish_run();
    end
    if (errors >= ERROR_LIMIT) finish_run();

    drive_inputs(smp_fire, coef_fire);
    if (load_pending) begin
      load_case(load_name);
      load_pending = 1'b0;
    end
  endtask

  // input drivers
  function automatic bit smp_turn();
    case (smp_pace)
      PACE_FULL: return 1'b1;
      PACE_RANDOM: return chance(smp_percent);
      PACE_CARRIER: begin
        if (carrier_credit < 1.0) return 1'b0;
        carrier_credit -= 1.0;
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit coef_turn();
    case (coef_pace)
      PACE_FULL: return 1'b1;
      PACE_RANDOM: return chance(coef_percent);
      default: return 1'b0;
    endcase
  endfunction

  task automatic drive_inputs(input bit smp_fire, input bit coef_fire);
    bit live;
    live = stream_live && cycle >= stream_start;
    carrier_credit += carrier_step;
    if (carrier_credit > 2.0) carrier_credit = 2.0;

    // samples
    if (live && smp_real && smp_valid && !smp_fire) begin
      // beat still offered
    end else if (live && smp_taken < smp_count && smp_turn()) begin
      smp_valid = 1'b1;
      {smp_header, smp_data} = smp_words[smp_taken][96:0];
      smp_real = 1'b1;
    end else begin
      smp_valid = junk_valid && !live;
      smp_header = next_random() % 2;
      smp_data = {next_random(), next_random(), next_random()};
      smp_real = 1'b0;
    end

    // coefficients
    if (live && coef_real && coef_valid && !coef_fire) begin
      // beat still offered
    end else if (live && coef_taken < coef_count && coef_turn()) begin
      coef_valid = 1'b1;
      {coef_last, coef_data} = coef_words[coef_taken][128:0];
      coef_real = 1'b1;
    end else begin
      coef_valid = junk_valid && !live;
      coef_last = next_random() % 2;
      coef_data = {next_random(), next_random(), next_random(), next_random()};
      coef_real = 1'b0;
    end

    // output ready
    case (ready_mode)
      READY_HIGH: llr_ready = 1'b1;
      READY_LOW: llr_ready = 1'b0;
      READY_RANDOM: llr_ready = chance(ready_percent);
      READY_SEGMENTS: begin
        if (cycle >= segment_end) begin
          case (next_random() % 6)
            0, 1: ready_percent = 0;
            2: ready_percent = 20;
            3: ready_percent = 50;
            4: ready_percent = 80;
            default: ready_percent = 100;
          endcase
          segment_end = cycle + 20 + int'(next_random() % 600);
        end
        llr_ready = chance(ready_percent);
      end
      default: llr_ready = 1'b1;
    endcase
  endtask

  // Reset with rst_n low for low_cycles rising edges, then restart both input streams with the named case.
  // Beats offered at the two edges after rst_n is first sampled low may still transfer, and the block must drop
  // them. The new streams start at the second edge after release, so their first beats meet the first cycle of
  // high readies.
  task automatic reset_block(input int low_cycles, input string next_case);
    int first_high;
    rst_n = 1'b0;
    stream_live = 1'b0;
    wait_cycle();
    if (low_cycles == 1) rst_n = 1'b1;
    first_high = cycle + low_cycles;
    wait_cycle();
    request_load(next_case);
    repeat (low_cycles - 2) wait_cycle();
    rst_n = 1'b1;
    while (cycle < first_high + 1) wait_cycle();
    junk_valid = 1'b0;
    start_streams(first_high + 2);
    wait_cycle();
    wait_cycle();
    if (smp_pace == PACE_FULL && smp_count > 0 && smp_taken != 1)
      fail("first sample beat not taken at the third edge after reset release");
    if (coef_pace == PACE_FULL && coef_count > 0 && coef_taken != 1)
      fail("first coefficient beat not taken at the third edge after reset release");
  endtask

  task automatic finish_case();
    int quiet;
    while (!streams_done()) wait_cycle();
    quiet = 0;
    while (quiet < TAIL_CYCLES) begin
      wait_cycle();
      quiet++;
    end
    if (llr_taken != llr_count) fail($sformatf("%0d LLR beats taken, %0d expected", llr_taken, llr_count));
  endtask

  task automatic run_until(input int llr_beats);
    while (llr_taken < llr_beats && !streams_done()) wait_cycle();
  endtask

  // Within one slot, with full input and llr_ready high, beats leave one frame apart.
  task automatic check_spacing();
    int gap;
    for (int s = 0; s < slot_count; s++) begin
      for (int j = slot_first[s] + 1; j < slot_first[s] + slot_length[s]; j++) begin
        gap = llr_cycle[j] - llr_cycle[j - 1];
        if (gap != FRAME_CYCLES) begin
          fail($sformatf("LLR beats %0d and %0d of slot %0d leave %0d cycles apart", j - 1, j, s, gap));
          break;
        end
      end
    end
  endtask

  function automatic int longest_slot();
    int best;
    best = 0;
    for (int s = 1; s < slot_count; s++)
      if (slot_length[s] > slot_length[best]) best = s;
    return best;
  endfunction

  task automatic report_throughput();
    int s;
    real mean;
    s = longest_slot();
    if (slot_count == 0 || slot_length[s] < 1000) begin
      fail("no slot of 1,000 subcarriers to measure");
      return;
    end
    mean = real'(llr_cycle[slot_first[s] + slot_length[s] - 1] - llr_cycle[slot_first[s]]) / real'(slot_length[s] - 1);
    $display("FIGURE subcarrier_cycles %0.3f", mean);
    if (mean > real'(FRAME_CYCLES)) fail($sformatf("%0.3f cycles a subcarrier, above %0d", mean, FRAME_CYCLES));
  endtask

  // The carrier pacer offers one sample beat every 10.87 cycles, and any stall of the block stretches that spacing.
  task automatic report_carrier_rate();
    int s;
    int first;
    int last;
    real mean;
    real target;
    s = longest_slot();
    first = slot_header[s] + 11;
    last = slot_header[s] + slot_length[s];
    if (slot_count == 0 || last - first < 1000) begin
      fail("no slot of 1,000 subcarriers to pace");
      return;
    end
    mean = real'(smp_accept_cycle[last] - smp_accept_cycle[first]) / real'(last - first);
    target = 1.0 / carrier_step;
    $display("carrier input: %0.3f cycles a sample beat, pacer %0.3f", mean, target);
    if (mean > target * 1.01) fail($sformatf("samples taken every %0.3f cycles against %0.3f offered", mean, target));
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // tests
  task automatic test_steady(input string name, input bit throughput);
    reset_block(6, name);
    finish_case();
    check_spacing();
    if (throughput) report_throughput();
  endtask

  task automatic test_faults();
    reset_block(6, "faults");
    finish_case();

    // tables longer and shorter than K
    reset_block(6, "tables");
    finish_case();
    check_spacing();

    // reset in the middle of the first table
    reset_block(5, "small");
    while (coef_taken < 3) wait_cycle();
    reset_block(4, "small");
    finish_case();

    // reset in the middle of the first slot
    reset_block(1, "small");
    run_until(slot_length[0] / 2 + 1);
    reset_block(3, "small");
    finish_case();

    // discarded beats of overlong tables during bundle reads of the table in use
    reset_block(6, "discards");
    finish_case();
    check_spacing();

    // slots ended early or at their count, with both tables complete and a beat waiting
    reset_block(6, "release");
    finish_case();
    check_spacing();
    $display("table releases: %0d checked at the ports", release_checked);
    if (release_checked != release_due)
      fail($sformatf("the release of %0d of %0d slots was checked at the ports", release_checked, release_due));
  endtask

  task automatic test_reset_ports();
    // valid and ready high on every port through power-up reset
    junk_valid = 1'b1;
    reset_block(5, "small");
    finish_case();

    // reset with a beat offered on every port
    reset_block(2, "small");
    run_until(slot_first[0] + slot_length[0] / 2);
    ready_mode = READY_LOW;
    repeat (8) wait_cycle();
    while (seen_llr_valid !== 1'b1) wait_cycle();
    ready_mode = READY_HIGH;
    llr_ready = 1'b1;
    junk_valid = 1'b1;
    smp_valid = 1'b1;
    coef_valid = 1'b1;
    reset_block(4, "small");
    finish_case();

    // one-cycle reset pulse in mid-slot
    reset_block(1, "small");
    run_until(slot_length[0] / 3 + 1);
    junk_valid = 1'b1;
    reset_block(1, "small");
    finish_case();

    // In scan test rst_n bypasses the synchronizer, so the handshakes fall at the first edge.
    // The reset comes in mid-slot, where a unit that misses it leaves a trace in the next run, and after
    // a pause in the samples, so that smp_ready is high and shows the first edge.
    reset_block(2, "small");
    run_until(slot_first[0] + slot_length[0] / 2);
    smp_pace = PACE_STOP;
    repeat (30) wait_cycle();
    test_mode = 1'b1;
    wait_cycle();
    sync_rules = 1'b0;
    rst_n = 1'b0;
    stream_live = 1'b0;
    repeat (4) begin
      wait_cycle();
      if (smp_ready !== 1'b0 || coef_ready !== 1'b0 || llr_valid !== 1'b0)
        fail($sformatf("smp_ready %b coef_ready %b llr_valid %b after rst_n low in test mode", smp_ready, coef_ready, llr_valid));
    end
    rst_n = 1'b1;
    for (int k = 0; k < 8; k++) begin
      if (k == 4) test_mode = 1'b0;
      wait_cycle();
      if (llr_valid !== 1'b0) fail("llr_valid high after a reset in test mode");
    end
    sync_rules = 1'b1;
    rst_history = 4'b1111;
    smp_pace = PACE_FULL;
    request_load("small");
    wait_cycle();
    start_streams(cycle + 1);
    finish_case();
  endtask

  task automatic test_reset_backpressure();
    // output stage full and the buffer filling when reset arrives
    reset_block(4, "small");
    run_until(2);
    ready_mode = READY_LOW;
    repeat (300) wait_cycle();
    reset_block(4, "small");
    repeat (60) wait_cycle();
    ready_mode = READY_HIGH;
    finish_case();

    // llr_ready rises inside the reset window
    run_until(3);
    ready_mode = READY_LOW;
    repeat (200) wait_cycle();
    rst_n = 1'b0;
    wait_cycle();
    wait_cycle();
    ready_mode = READY_HIGH;
    llr_ready = 1'b1;
    reset_block(3, "small");
    finish_case();

    // sample input stopped in mid-slot when reset arrives
    reset_block(2, "small");
    run_until(1);
    smp_pace = PACE_STOP;
    repeat (40) wait_cycle();
    smp_pace = PACE_FULL;
    reset_block(2, "small");
    finish_case();
  endtask

  // Beats outside a slot, between slots and before the first header, with the output free and then throttled
  task automatic test_outside();
    outside_beats = 9;
    reset_block(6, "mods");
    finish_case();
    check_spacing();
    ready_mode = READY_SEGMENTS;
    reset_block(4, "faults");
    finish_case();
    reset_block(4, "tables");
    finish_case();
    smp_pace = PACE_RANDOM;
    smp_percent = 70;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    reset_block(3, "random");
    finish_case();
    $display("beats outside a slot: %0d taken, longest wait %0d cycles", outside_checked, outside_longest);
    if (outside_checked == 0) fail("no beat outside a slot was offered");
  endtask

  // Two 273-RB slots around a dropped one, a short slot, extra beats and enough headers to wrap the slot number
  task automatic test_resync();
    reset_block(6, "resync");
    finish_case();
    check_spacing();
    $display("sample beats: longest wait %0d cycles, bound %0d", sample_longest, SAMPLE_WAIT);
  endtask

  initial begin
    // bench state
    errors = 0;
    cycle = 0;
    rst_history = 4'b1111;
    sync_rules = 1'b1;
    reset_low_edge = 0;
    reset_high_edge = 0;
    reset_seen = 1'b0;
    in_reset = 1'b0;
    reset_released = 1'b0;
    stream_live = 1'b0;
    stream_start = 0;
    junk_valid = 1'b0;
    smp_real = 1'b0;
    coef_real = 1'b0;
    smp_taken = 0;
    coef_taken = 0;
    llr_taken = 0;
    llr_due = 0;
    released = 0;
    last_progress = 0;
    ready_low_run = 0;
    ready_history = '0;
    foreach (taken_history[i]) taken_history[i] = 0;
    ready_dropped = 1'b0;
    release_slot = 0;
    release_offered = -1;
    release_checked = 0;
    release_due = 0;
    fill_checked = 1'b0;
    seen_smp_ready = 1'b0;
    seen_coef_ready = 1'b0;
    seen_llr_valid = 1'b0;
    seen_llr_data = '0;
    seen_llr_slot = '0;
    smp_pace = PACE_FULL;
    coef_pace = PACE_FULL;
    smp_percent = 100;
    coef_percent = 100;
    ready_mode = READY_HIGH;
    ready_percent = 100;
    segment_end = 0;
    outside_beats = 0;
    outside_wait = 0;
    outside_checked = 0;
    outside_longest = 0;
    sample_wait = 0;
    sample_longest = 0;
    slot_count = 0;
    table_count = 0;
    case_name = "none";
    load_name = "";
    load_pending = 1'b0;

    // plusargs
    case_folder = "tests/cases/";
    void'($value$plusargs("cases=%s", case_folder));
    if (case_folder.len() > 0 && case_folder[case_folder.len() - 1] != "/") case_folder = {case_folder, "/"};
    clock_period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", clock_period_ns));
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    watchdog_cycles = test_name == "resync" ? RESYNC_CYCLES : WATCHDOG_CYCLES;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ seed;
    if (random_state == 0) random_state = 1;
    carrier_step = 0.0;
    carrier_credit = 0.0;

    // ports at power-up
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_valid = 1'b0;
    smp_header = 1'b0;
    smp_data = '0;
    coef_valid = 1'b0;
    coef_last = 1'b0;
    coef_data = '0;
    llr_ready = 1'b1;
    start_clock();

    // test
    case (test_name)
      "workload": test_steady("workload", 1'b1);
      "mods": test_steady("mods", 1'b0);
      "sizes": test_steady("sizes", 1'b0);
      "gaps": begin
        smp_pace = PACE_RANDOM;
        coef_pace = PACE_RANDOM;
        smp_percent = 40;
        coef_percent = 30;
        reset_block(6, "random");
        finish_case();
      end
      "carrier": begin
        carrier_step = CARRIER_RATE_PER_NS * clock_period_ns;
        smp_pace = PACE_CARRIER;
        coef_pace = PACE_RANDOM;
        coef_percent = 50;
        reset_block(6, "workload");
        finish_case();
        report_carrier_rate();
      end
      "backpressure": begin
        ready_mode = READY_SEGMENTS;
        reset_block(6, "random");
        run_until(40);
        ready_mode = READY_LOW;
        repeat (FILL_CYCLES + 100) wait_cycle();
        if (!fill_checked) fail("the case is too short to fill the soft-bit buffer");
        ready_mode = READY_SEGMENTS;
        finish_case();
      end
      "mixed": begin
        smp_pace = PACE_RANDOM;
        coef_pace = PACE_RANDOM;
        smp_percent = 60;
        coef_percent = 50;
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        reset_block(3, "random");
        run_until(int'(next_random() % llr_count));
        reset_block(2, "mods");
        finish_case();
      end
      "faults": test_faults();
      "outside": test_outside();
      "reset_ports": test_reset_ports();
      "reset_backpressure": test_reset_backpressure();
      "resync": test_resync();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  // watchdog
  initial begin
    int limit_cycles;
    #1;
    limit_cycles = watchdog_cycles;
    void'($value$plusargs("cycles=%d", limit_cycles));
    repeat (limit_cycles) @(posedge clk);
    fail($sformatf("watchdog: %0d cycles", limit_cycles));
    finish_run();
  end

endmodule
