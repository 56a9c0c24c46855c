module filter_checker
  import guanabana_dpd_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  int          core_edge,

  input  logic        west_lo_valid,
  input  logic [23:0] west_lo_data,
  input  logic        west_hi_valid,
  input  logic [23:0] west_hi_data,
  input  logic        east_lo_valid,
  input  logic [23:0] east_lo_data,
  input  logic        east_hi_valid,
  input  logic [23:0] east_hi_data
);

  localparam int MASK = HISTORY_SIZE - 1;

  localparam int SWAP_NONE    = 0;   // the active set cannot change
  localparam int SWAP_KNOWN   = 1;   // a swap to next_set may happen
  localparam int SWAP_UNKNOWN = 2;   // a swap to a set not yet known may happen, so checking waits

  int failures = 0;
  int taps = 12;
  int past = 5;                      // P
  int checked = 0;                   // words compared
  int last_checked_edge = 0;

  // West and east history, indexed by the rising edge that registers the word
  logic        west_valid [2][HISTORY_SIZE];
  logic [23:0] west_data [2][HISTORY_SIZE];
  bit          west_accepted [HISTORY_SIZE];
  logic        east_valid [2][HISTORY_SIZE];
  logic [23:0] east_data [2][HISTORY_SIZE];

  // Coefficient sets
  coefficient_set_t active_set;
  coefficient_set_t next_set;
  int swap_mode = SWAP_NONE;
  int swaps_seen = 0;
  int last_first_new = -1;           // first east edge that matched only the new set
  int last_last_old = -1;            // last east edge that matched only the old set
  int pending_last_old = -1;

  // Reset handling
  bit armed = 1'b0;
  bit in_reset = 1'b0;
  bit recovering = 1'b0;
  bit first_reset = 1'b1;
  int reset_edge = 0;
  int release_edge = 0;
  int accept_edge = 0;               // first west edge accepted after the last core reset
  int resets_seen = 0;

  // Latency on valid changes
  int west_changes [2][$];
  int latency_min = 1000;
  int latency_max = -1;
  int latency_count = 0;
  int latency_epoch_count [$];

  // Output mute, as the east registers load it
  logic [1:0] mute = '0;
  int         mute_edges [$];        // handshake edges of changes not yet in force
  logic [1:0] mute_values [$];
  logic [1:0] east_mute [HISTORY_SIZE];
  int         mute_changes = 0;      // band changes checked at the east
  int         mute_sharp = 0;        // of those, with valid non-zero words on both sides

  initial begin
    active_set = '0;
    next_set = '0;
    for (int e = 0; e < HISTORY_SIZE; e++) begin
      west_accepted[e] = 1'b0;
      for (int b = 0; b < 2; b++) begin
        west_valid[b][e] = 1'b0;
        west_data[b][e] = '0;
        east_valid[b][e] = 1'b0;
        east_data[b][e] = '0;
      end
      east_mute[e] = '0;
    end
    latency_epoch_count.push_back(0);
  end

  task automatic fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL %0t filter_checker: %s", $time, message);
      $error("filter_checker: %s", message);
    end
  endtask

  function automatic void set_taps(input int value);
    taps = value;
    past = value - 1 - value / 2;
  endfunction

  // MODEL
  function automatic int sample(input int band, input int index);
    int position;
    int entry;
    position = index >>> 1;
    if (position < 0) return 0;
    entry = position & MASK;
    if (!west_accepted[entry] || west_valid[band][entry] !== 1'b1) return 0;
    if (index & 1) return sign12(west_data[band][entry][23:12]);
    return sign12(west_data[band][entry][11:0]);
  endfunction

  function automatic logic [49:0] model_word(input int west_edge, input coefficient_set_t set);
    logic [24:0] band_word [2];
    int result [2];
    longint acc;
    int entry;
    entry = west_edge & MASK;
    for (int band = 0; band < 2; band++) begin
      for (int s = 0; s < 2; s++) begin
        acc = longint'(sample(band, 2 * west_edge + s)) <<< 15;
        for (int i = 0; i < taps; i++)
          acc += longint'(coefficient(set, band, i)) * longint'(sample(1 - band, 2 * west_edge + s + i - past));
        result[s] = filter_round(acc);
      end
      if (west_accepted[entry] && west_valid[band][entry] === 1'b1)
        band_word[band] = {1'b1, pack_pair(result[0], result[1])};
      else
        band_word[band] = '0;
    end
    return {band_word[0], band_word[1]};
  endfunction

  function automatic logic [49:0] muted_word(input logic [49:0] word, input logic [1:0] bits);
    logic [49:0] result;
    result = word;
    if (bits[0]) result[48:25] = '0;
    if (bits[1]) result[23:0] = '0;
    return result;
  endfunction

  function automatic logic [49:0] east_word(input int east_edge);
    int entry;
    entry = east_edge & MASK;
    return {east_valid[0][entry], east_data[0][entry], east_valid[1][entry], east_data[1][entry]};
  endfunction

  function automatic string word_text(input logic [49:0] word);
    return $sformatf("lo %b %06h hi %b %06h", word[49], word[48:25], word[24], word[23:0]);
  endfunction

  // Say at which latency the east word would have matched, to tell a timing fault from a data fault.
  function automatic string diagnose(input int east_edge, input coefficient_set_t set);
    logic [49:0] got;
    string text;
    got = east_word(east_edge);
    text = "";
    for (int lag = LATENCY - 3; lag <= LATENCY + 3; lag++)
      if (lag != LATENCY && model_word(east_edge - lag, set) === got)
        text = {text, $sformatf(" matches latency %0d", lag)};
    return text;
  endfunction

  // Say whether the east word carries the mute of the word before or after, to tell a word early or late.
  function automatic string mute_text(input int east_edge, input logic [49:0] got, input coefficient_set_t set);
    logic [49:0] word;
    logic [1:0] bits;
    logic [1:0] earlier;
    logic [1:0] later;
    string text;
    word = model_word(east_edge - LATENCY, set);
    bits = east_mute[east_edge & MASK];
    earlier = east_mute[(east_edge - 1) & MASK];
    later = bits;
    if (east_edge < core_edge) later = east_mute[(east_edge + 1) & MASK];
    else if (mute_edges.size() > 0 && mute_edges[0] <= east_edge) later = mute_values[0];
    if ((bits | earlier | later) == '0) return "";
    text = $sformatf(" (mute %b", bits);
    if (earlier != bits && got === muted_word(word, earlier)) text = {text, ", matches the mute of the word before"};
    if (later != bits && got === muted_word(word, later)) text = {text, ", matches the mute of the word after"};
    return {text, ")"};
  endfunction

  // CONTROL FROM THE TESTS
  // An OUTPUT_MUTE change at core edge h acts on the east words from edge h + 1 on.
  function automatic void mute_change(input int change_edge, input logic [1:0] value);
    mute_edges.push_back(change_edge);
    mute_values.push_back(value);
  endfunction

  function automatic void set_active(input coefficient_set_t set);
    active_set = set;
  endfunction

  function automatic void expect_swap(input coefficient_set_t set);
    next_set = set;
    pending_last_old = -1;
    if (sets_equal(set, active_set, taps)) begin
      swap_mode = SWAP_NONE;
      last_first_new = -1;
      last_last_old = -1;
    end else begin
      swap_mode = SWAP_KNOWN;
    end
  endfunction

  function automatic void expect_unknown_swap();
    swap_mode = SWAP_UNKNOWN;
    pending_last_old = -1;
  endfunction

  // A swap that was possible did not happen (rejected or aborted record).
  function automatic void no_swap();
    swap_mode = SWAP_NONE;
  endfunction

  function automatic bit swap_pending();
    return swap_mode != SWAP_NONE;
  endfunction

  // CHECKING
  function automatic bit accepted_valid(input int band, input int edge_index);
    int entry;
    entry = edge_index & MASK;
    return west_accepted[entry] && west_valid[band][entry] === 1'b1;
  endfunction

  // The first accepted word after a core reset is only known once it reaches the east.
  function automatic void rebuild_changes();
    for (int b = 0; b < 2; b++) begin
      west_changes[b].delete();
      for (int e = accept_edge + 1; e <= core_edge; e++)
        if (accepted_valid(b, e) != accepted_valid(b, e - 1)) west_changes[b].push_back(e);
    end
  endfunction

  task automatic check_edge(input int east_edge, output bit done);
    logic [49:0] got;
    logic [49:0] old_word;
    logic [49:0] new_word;
    logic [49:0] before_word;
    logic [1:0] bits;
    logic [1:0] changed;
    int west_edge;

    done = 1'b1;
    west_edge = east_edge - LATENCY;
    got = east_word(east_edge);

    // Outputs are judged only once the first reset has acted.
    if (first_reset && east_edge < reset_edge + 2) return;
    if ((got[49] !== 1'b1 && got[48:25] !== '0) || (got[24] !== 1'b1 && got[23:0] !== '0))
      fail($sformatf("edge %0d: east data not zero while valid low (%s)", east_edge, word_text(got)));

    if (recovering) begin
      if (got[49] === 1'b1 || got[24] === 1'b1) begin
        accept_edge = west_edge;
        if (accept_edge < release_edge + 1)
          fail($sformatf("edge %0d: west word of edge %0d accepted during core reset (released at edge %0d)",
                         east_edge, accept_edge, release_edge));
        for (int e = release_edge + 1; e < accept_edge; e++)
          if (west_valid[0][e & MASK] === 1'b1 || west_valid[1][e & MASK] === 1'b1)
            if (e >= release_edge + 2)
              fail($sformatf("west word of edge %0d lost after core reset (released at edge %0d, first accepted %0d)",
                             e, release_edge, accept_edge));
        for (int e = reset_edge - 4; e <= core_edge; e++)
          if (e >= 0) west_accepted[e & MASK] = (e >= accept_edge);
        rebuild_changes();
        recovering = 1'b0;
        if (!first_reset)
          $display("%0t filter_checker: core reset at edge %0d, released at edge %0d, first word accepted at edge %0d",
                   $time, reset_edge, release_edge, accept_edge);
        first_reset = 1'b0;
      end else begin
        if (got !== '0)
          fail($sformatf("edge %0d: east not zero after core reset (%s)", east_edge, word_text(got)));
        return;
      end
    end
    if (!armed) return;

    bits = east_mute[east_edge & MASK];
    old_word = muted_word(model_word(west_edge, active_set), bits);
    checked++;

    // A mute change counts as sharp when both words beside it carry valid non-zero data in the band.
    changed = bits ^ east_mute[(east_edge - 1) & MASK];
    if (changed != '0 && swap_mode != SWAP_UNKNOWN) begin
      new_word = model_word(west_edge, active_set);
      before_word = model_word(west_edge - 1, active_set);
      for (int b = 0; b < 2; b++) begin
        if (changed[b]) begin
          mute_changes++;
          if (b == 0 && new_word[49] && new_word[48:25] != '0 && before_word[49] && before_word[48:25] != '0) mute_sharp++;
          if (b == 1 && new_word[24] && new_word[23:0] != '0 && before_word[24] && before_word[23:0] != '0) mute_sharp++;
        end
      end
    end

    case (swap_mode)
      SWAP_NONE: begin
        if (got !== old_word)
          fail($sformatf("edge %0d: east %s, expected %s%s%s", east_edge, word_text(got), word_text(old_word),
                         diagnose(east_edge, active_set), mute_text(east_edge, got, active_set)));
      end
      SWAP_KNOWN: begin
        new_word = muted_word(model_word(west_edge, next_set), bits);
        if (got === new_word && got !== old_word) begin
          last_first_new = east_edge;
          last_last_old = pending_last_old;
          active_set = next_set;
          swap_mode = SWAP_NONE;
          swaps_seen++;
          latency_epoch_count.push_back(0);
        end else if (got === old_word) begin
          if (got !== new_word) pending_last_old = east_edge;
        end else begin
          fail($sformatf("edge %0d: east %s matches neither set (old %s, new %s)%s%s", east_edge, word_text(got),
                         word_text(old_word), word_text(new_word), diagnose(east_edge, active_set),
                         mute_text(east_edge, got, active_set)));
        end
      end
      default: begin
        done = 1'b0;
        checked--;
      end
    endcase
  endtask

  task automatic advance();
    bit done;
    while (last_checked_edge < core_edge) begin
      check_edge(last_checked_edge + 1, done);
      if (!done) break;
      last_checked_edge++;
    end
    if (core_edge - last_checked_edge > HISTORY_SIZE - 64)
      fail("checking fell too far behind the east stream");
  endtask

  // Wait until a known swap has been seen at the east ports.
  task automatic wait_swap(input int limit_cycles, input string what);
    int count;
    count = 0;
    while (swap_mode != SWAP_NONE && count < limit_cycles) begin
      @(negedge core_clk);
      count++;
    end
    if (swap_mode != SWAP_NONE)
      fail($sformatf("%s: no east word with the new set within %0d cycles", what, limit_cycles));
  endtask

  // WEST SAMPLING AND RESETS
  always @(posedge core_clk) begin
    int entry;
    bit accepted;
    entry = core_edge & MASK;

    if (core_rst_n !== 1'b1) begin
      if (!in_reset) begin
        if (swap_mode == SWAP_UNKNOWN) fail("core reset while a training swap was being resolved");
        reset_edge = core_edge;
        in_reset = 1'b1;
        recovering = 1'b1;
        resets_seen++;
        active_set = '0;
        swap_mode = SWAP_NONE;
        for (int b = 0; b < 2; b++) west_changes[b].delete();
        // Words before the reset never reach the east, because the pipeline is cleared.
        for (int e = core_edge - 8; e < core_edge; e++)
          if (e >= 0) west_accepted[e & MASK] = 1'b0;
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      release_edge = core_edge;
      armed = 1'b1;
    end

    accepted = !in_reset && !recovering;
    if (recovering && !in_reset) accepted = (core_edge >= release_edge + 2);
    west_accepted[entry] = accepted;
    west_valid[0][entry] = west_lo_valid;
    west_data[0][entry] = west_lo_data;
    west_valid[1][entry] = west_hi_valid;
    west_data[1][entry] = west_hi_data;

    if (!in_reset) begin
      for (int b = 0; b < 2; b++)
        if (accepted_valid(b, core_edge) != accepted_valid(b, core_edge - 1))
          west_changes[b].push_back(core_edge);
    end
  end

  // EAST SAMPLING
  always @(negedge core_clk) begin
    int entry;
    int previous;
    logic valid_now;
    logic valid_before;
    entry = core_edge & MASK;
    previous = (core_edge - 1) & MASK;
    east_valid[0][entry] = east_lo_valid;
    east_data[0][entry] = east_lo_data;
    east_valid[1][entry] = east_hi_valid;
    east_data[1][entry] = east_hi_data;
    while (mute_edges.size() > 0 && mute_edges[0] < core_edge) begin
      mute = mute_values.pop_front();
      void'(mute_edges.pop_front());
    end
    east_mute[entry] = mute;

    if (armed && !recovering && !in_reset) begin
      for (int b = 0; b < 2; b++) begin
        valid_now = east_valid[b][entry];
        valid_before = east_valid[b][previous];
        if (valid_now !== valid_before && core_edge - 1 >= accept_edge + LATENCY) begin
          if (west_changes[b].size() == 0) begin
            fail($sformatf("edge %0d: east valid of band %0d changed with no west change", core_edge, b));
          end else begin
            int latency;
            latency = core_edge - west_changes[b].pop_front();
            latency_count++;
            latency_epoch_count[swaps_seen]++;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency != LATENCY)
              fail($sformatf("edge %0d: band %0d valid latency %0d", core_edge, b, latency));
          end
        end
      end
    end
    advance();
  end

  task automatic report();
    string epochs;
    epochs = "";
    foreach (latency_epoch_count[i]) epochs = {epochs, $sformatf(" %0d", latency_epoch_count[i])};
    $display("filter_checker: %0d east words compared, %0d swaps seen, latency %0d to %0d over %0d valid changes (per set:%s)",
             checked, swaps_seen, latency_min, latency_max, latency_count, epochs);
    if (mute_changes > 0)
      $display("filter_checker: %0d band mute changes, %0d of them between valid non-zero words", mute_changes, mute_sharp);
    if (swap_mode == SWAP_UNKNOWN)
      fail("a training swap was left unresolved at the end");
  endtask

endmodule
