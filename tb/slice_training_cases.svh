  // TRAINING CUT SHORT
  localparam int CutByCore = 0;
  localparam int CutBySlice = 1;
  localparam int CutByBoth = 2;

  // Results of a training, each from a far end of its own. The spare carries a copy of the remapped wire, so that
  // frames are clean under every map in play.
  localparam int ResultNone = 0;           // reset values, nothing trained
  localparam int ResultWire6 = 1;          // wire 6 failed and remapped
  localparam int ResultTwoWires = 2;       // wires 2 and 11 failed, no remap, training failed
  localparam int ResultWire14 = 3;         // wire 14 failed and remapped

  // outcomes of a cut, as bits of the set that a point allows
  localparam int OutcomeHeld = 1;          // the result held before the cut training is in use, no training
  localparam int OutcomeCut = 2;           // the cut training's own result is in use, no training
  localparam int OutcomeTrained = 4;       // a full training after the reset
  localparam int OutcomeNothing = 8;       // no result and no training

  localparam int ReloadPoint = -100;       // in the reload that follows both resets, with no train write
  localparam int NoFullWatch = -101;       // a row of points none of which has the full watch
  localparam int RestoreEdges = 40;        // core reset release to the result given back, as check_restore allows
  localparam int ShortWatchEdges = 200;    // a training's start lowers STATUS.training_done well within this
  // A training's end shows on sts_rdata between these many core cycles before and after the end of the
  // transfer that carried it into clk_slc plus 4,096 clk_slc cycles. The slice side takes its configuration
  // within that transfer (6 to 8 core cycles from the write), and the result comes back through a crossing and
  // the status register.
  localparam int DoneEarlyEdges = 8;
  localparam int DoneLateEdges = 12;

  // A point with a result held starts from a completed training with wires 2 and 11 failed, so that
  // STATUS.training_failed is set and a cut that moves it shows.
  localparam int HeldResult = ResultTwoWires;

  int held_result;                         // result that the slice side holds
  int reference_busy_end;                  // edges from a train write's edge to the first one with sts_busy low
  int reference_done;                      // edges from that write to the first one that shows training_done
  int count_end;                           // 4,096 clk_slc cycles in core edges

  // first fall of sts_busy once both sides have been out of reset for three edges, -1 before it
  longint busy_first_fall = -1;
  logic   busy_before = 1'b0;

  always @(negedge clk_core) begin
    if (busy_before && !sts_busy && busy_first_fall < 0 && rst_core_n && rst_slc_n && core_run_edges >= 3
        && slice_run_edges >= 3) begin
      busy_first_fall = core_edges;
    end
    busy_before = sts_busy;
  end

  function automatic int result_map(input int result);
    return result == ResultWire6 ? 6 : result == ResultWire14 ? 14 : NoMap;
  endfunction

  function automatic logic [18:0] result_failed(input int result);
    return result == ResultWire6 ? 19'(1) << 6 : result == ResultWire14 ? 19'(1) << 14
           : result == ResultTwoWires ? (19'(1) << 2) | (19'(1) << 11) : '0;
  endfunction

  function automatic string result_name(input int result);
    case (result)
      ResultWire6:    return "wire 6 remapped";
      ResultWire14:   return "wire 14 remapped";
      ResultTwoWires: return "wires 2 and 11 failed";
      default:        return "nothing trained";
    endcase
  endfunction

  function automatic string outcome_name(input int outcome);
    case (outcome)
      OutcomeHeld:    return "held result in use";
      OutcomeCut:     return "cut training's result in use";
      OutcomeTrained: return "trained again";
      default:        return "no result";
    endcase
  endfunction

  function automatic string kind_name(input int kind);
    case (kind)
      CutByCore:  return "core reset";
      CutBySlice: return "slice reset";
      default:    return "both resets";
    endcase
  endfunction

  function automatic string outcome_letter(input int outcome);
    case (outcome)
      OutcomeHeld:    return "H";
      OutcomeCut:     return "C";
      OutcomeTrained: return "T";
      default:        return "N";
    endcase
  endfunction

  // The far end whose PRBS gives the result, from its next restart.
  task automatic far_end_for(input int result);
    clear_faults();
    if (result == ResultWire6) begin
      set_fault(6, FaultStuck0);
    end else if (result == ResultTwoWires) begin
      set_fault(2, FaultStuck0);
      set_fault(11, FaultStuck1);
    end else if (result == ResultWire14) begin
      set_fault(14, FaultStuck0);
    end
    u_far_end.spare_source = result == ResultWire14 ? 14 : 6;
  endtask

  // A far end that is not reset goes on with clean frames at once, from the first marker of the set.
  task automatic far_end_to_frames();
    clear_faults();
    u_far_end.restart();
    u_far_end.position = u_far_end.first_marker;
    sb_restart_stream();
  endtask

  task automatic wait_core_edge(input longint target);
    while (core_edges < target) begin
      @(posedge clk_core);
    end
  endtask

  task automatic expect_result(input int result, input string what);
    expect_register(RegFailed, 32'hFFFF_FFFF, {13'd0, result_failed(result)}, {what, ": FAILED"});
    expect_register(RegMap, 32'hFFFF_FFFF, 32'(result_map(result)), {what, ": MAP"});
  endtask

  // Presents a train write at the next falling edge, with the far end for the result restarted there, and gives
  // the edge that samples it. The caller drops cfg_valid at the falling edge after that.
  task automatic present_train(input int result, output longint write_edge);
    @(negedge clk_core);
    far_end_for(result);
    u_far_end.restart();
    sb_restart_stream();
    cfg_valid = 1'b1;
    cfg_addr = RegControl;
    cfg_wdata = Train;
    write_edge = core_edges + 1;
  endtask

  // A full training from a train write, measured at the ports: the transfer's end on sts_busy, training_done on
  // sts_rdata in every cycle, and the transfer that then carries the chosen map. The reference training gives the
  // edges of the points.
  task automatic measure_training(input int result, input bit reference, input string what);
    longint write_edge;
    longint busy_end;
    longint done_edge;
    longint map_busy_start;
    longint map_busy_end;
    bit busy_seen;
    bit done_low;
    present_train(result, write_edge);
    @(negedge clk_core);
    cfg_valid = 1'b0;
    cfg_rsel = RegStatus;
    busy_seen = 0;
    done_low = 0;
    busy_end = -1;
    done_edge = -1;
    map_busy_start = -1;
    map_busy_end = -1;
    for (int i = 0; i < TrainingCycles + 400; i++) begin
      @(negedge clk_core);
      if (sts_busy) begin
        busy_seen = 1;
      end else if (busy_seen && busy_end < 0) begin
        busy_end = core_edges;
      end
      if (i >= 2 && busy_end >= 0 && !sts_rdata[StatusDone]) begin
        done_low = 1;
      end
      if (done_low && done_edge < 0 && sts_rdata[StatusDone]) begin
        done_edge = core_edges;
      end
      if (done_edge >= 0 && map_busy_start < 0 && sts_busy) begin
        map_busy_start = core_edges;
      end
      if (map_busy_start >= 0 && !sts_busy || done_edge >= 0 && core_edges > done_edge + 40) begin
        map_busy_end = core_edges;
        break;
      end
    end
    count_end = int'(real'(TrainingCycles) * slc_period_ps / real'(core_period_ps));
    if (busy_end < 0 || done_edge < 0) begin
      fail($sformatf("%s: transfer end seen at edge %0d and training_done at edge %0d after the write", what,
                     busy_end - write_edge, done_edge - write_edge));
      return;
    end
    if (reference) begin
      reference_busy_end = int'(busy_end - write_edge);
      reference_done = int'(done_edge - write_edge);
    end
    $display("%s: from the train write, transfer end seen at edge %0d, training_done at edge %0d (%0d after the %s",
             what, busy_end - write_edge, done_edge - write_edge, done_edge - busy_end,
             $sformatf("transfer end, 4,096 clk_slc cycles being %0d edges), map transfer from edge %0d to %0d",
                       count_end, map_busy_start - write_edge, map_busy_end - write_edge));
    if (done_edge < busy_end + count_end - DoneEarlyEdges || done_edge > busy_end + count_end + DoneLateEdges) begin
      fail($sformatf("%s: training_done seen %0d edges after the transfer end, expected %0d to %0d", what,
                     done_edge - busy_end, count_end - DoneEarlyEdges, count_end + DoneLateEdges));
    end
    clear_faults();
    wait_busy_clear({what, ": map transfer"});
    expect_register(RegStatus, 32'h1E, result == ResultTwoWires ? 32'h6 : 32'h2, {what, ": STATUS"});
    expect_result(result, what);
    held_result = result;
    rebase_counters();
    relock(2, 20000, what);
    expect_locked(what);
    check_counters(what);
  endtask

  // Outcomes that a cut allows. In the handover and the count the slice side cannot have finished, so a core
  // reset gives back what was held, or trains when nothing was held. A slice reset in the handover may meet the
  // train write before or after the slice side took it: a write that the reset drops in flight is still in
  // clk_core, and the reload may carry it. From a cycle after the core side showed training_done in the
  // reference training, the cut training has ended and its result is held. Between the earliest end of the count
  // and that cycle either holds.
  function automatic int allowed_outcomes(input int kind, input bit held, input int k);
    int before_end;
    int after_end;
    if (kind == CutByBoth) begin
      return OutcomeTrained;
    end
    before_end = kind == CutBySlice ? (held ? OutcomeHeld : OutcomeNothing) : (held ? OutcomeHeld : OutcomeTrained);
    if (k <= reference_busy_end + 1) begin
      return kind == CutBySlice ? before_end | OutcomeTrained : before_end;
    end
    if (k < count_end - 4) begin
      return before_end;
    end
    after_end = OutcomeCut;
    return k > reference_done ? after_end : before_end | after_end;
  endfunction

  // STATUS, FAILED and MAP before a cut, against the state that the point starts from: the held result of a
  // completed training, or the training that runs after both resets with nothing held.
  task automatic read_start_state(input bit held, output bit as_intended, output string seen);
    logic [31:0] status;
    logic [31:0] failed_now;
    logic [31:0] map_now;
    read_register(RegStatus, status);
    read_register(RegFailed, failed_now);
    read_register(RegMap, map_now);
    seen = $sformatf("STATUS %h, FAILED %h, MAP %0d", status, failed_now, map_now);
    if (held) begin
      as_intended = held_result == HeldResult && (status & 32'h1E) == 32'h6
                    && failed_now == {13'd0, result_failed(HeldResult)} && map_now == 32'(result_map(HeldResult));
    end else begin
      as_intended = (status & 32'h1E) == 32'h0 && failed_now == 0 && map_now == NoMap;
    end
  endtask

  // Every point with a result held starts from its own: a point that left another result, or a training cut
  // short, is followed by a full training of the held result before the next cut.
  task automatic start_from_held(input string what);
    bit as_intended;
    string seen;
    read_start_state(1, as_intended, seen);
    if (!as_intended) begin
      measure_training(HeldResult, 0, {what, ": training of the held result"});
      read_start_state(1, as_intended, seen);
    end
    if (!as_intended) begin
      fail($sformatf("%s: %s before the cut, expected the held result with training_done 1", what, seen));
    end
  endtask

  // One training cut short by the given resets, asserted in the core cycle that starts k edges after the edge that
  // samples a train write (k = -1: the cycle before it, so that the write meets the reset). With held, the point
  // starts from a completed training of the held result, and the cut training's far end would give wire 6.
  // Without, both resets come first, and a train write restarts the training that follows them, on a far end
  // that gives wire 14.
  task automatic cut_training(input int kind, input bit held, input int k, input bit full_watch,
                              input string point, output int outcome);
    string what;
    int allowed;
    int cut_result;
    int expected;
    int first_cycle_map;
    longint write_edge;
    longint assert_ps;
    longint release_edge;
    longint busy_end;
    longint done_first;
    logic [31:0] first_read;
    longint done_rise;
    longint done_fall;
    bit done_start;
    bit done_now;
    bit keep_far_end;
    bit far_end_training;
    bit restoring;
    bit late_rise;
    int watch_edges;
    logic [31:0] value;
    logic [31:0] failed_now;
    allowed = allowed_outcomes(kind, held, k);
    what = $sformatf("%s %s%s, %s", kind_name(kind), point,
                     k == ReloadPoint ? string'("") : $sformatf(" (edge %0d)", k),
                     held ? {"held: ", result_name(HeldResult)} : string'("nothing held"));

    // setup
    if (held) begin
      cut_result = ResultWire6;
      start_from_held(what);
    end else begin
      cut_result = ResultWire14;
      sb_go_loose();
      far_end_for(ResultWire14);
      apply_reset(1, 1, 10000, 0, 0, 300);
      held_result = ResultNone;
      if (k != ReloadPoint) begin
        bit as_intended;
        string seen;
        wait_core(4);
        wait_busy_clear({what, ": reload after both resets"});
        wait_core(48);
        read_start_state(0, as_intended, seen);
        if (!as_intended) begin
          fail($sformatf("%s: %s before the cut, expected a training running with nothing held", what, seen));
        end
      end
    end
    first_cycle_map = cut_result == ResultWire14 ? 14 : 6;

    // train write and cut
    if (k == ReloadPoint) begin
      wait_core_edge(core_edges + 4 - core_run_edges);
      #(50 + random_below(int'(core_period_ps) - 100));
      assert_core_reset();
    end else begin
      present_train(cut_result, write_edge);
      fork
        begin
          @(negedge clk_core);
          cfg_valid = 1'b0;
        end
        begin
          if (k < 0) begin
            #(50 + random_below(int'(core_period_ps) / 2 - 100));
          end else begin
            wait_core_edge(write_edge + k);
            #(50 + random_below(int'(core_period_ps) - 100));
          end
          if (kind != CutBySlice) begin
            assert_core_reset();
          end
          if (kind != CutByCore) begin
            assert_slice_reset();
          end
        end
      join
    end
    assert_ps = now_ps();
    busy_first_fall = -1;

    // The far end is reset with the partition where a training may follow, and after a slice reset in the
    // handover it goes on with the cut training's PRBS, which a train write carried by the reload needs. Either
    // way it turns to frames as soon as a result is in use. Otherwise it sends frames at once.
    keep_far_end = kind == CutBySlice && (allowed & OutcomeTrained) != 0;
    far_end_training = kind == CutByCore && !held || kind == CutByBoth || keep_far_end;
    if (kind == CutByCore && !held || kind == CutByBoth) begin
      u_far_end.restart();
      sb_restart_stream();
    end else if (!keep_far_end) begin
      far_end_to_frames();
    end

    // STATUS in the slice reset
    if (kind == CutBySlice) begin
      wait_core(5);
      expect_register(RegStatus, (32'h1 << StatusSliceReset) | (32'h1 << StatusBusy),
                      (32'h1 << StatusSliceReset) | (32'h1 << StatusBusy), {what, ": STATUS in the slice reset"});
    end

    // release and access
    // The core reset clears CONTROL, which reads 0 in the first cycle. The MAP written in the first cycle is the
    // override value, read back at the end. After a slice reset the override value written until the reset ended
    // is replaced by it.
    if (kind == CutBySlice) begin
      release_with_access(0, assert_ps + 10000, RegMap, 32'd25, RegFailed, RegMap, 32'(first_cycle_map),
                          first_read);
    end else begin
      if (kind == CutByBoth) begin
        #(assert_ps + 10000 - now_ps());
        release_resets(0, 1);
      end
      release_with_access(1, now_ps() > assert_ps + 10000 ? now_ps() : assert_ps + 10000, RegControl,
                          MapOverride | PrbsLive, RegControl, RegMap, 32'(first_cycle_map), first_read);
      if (first_read != 0) begin
        fail($sformatf("%s: CONTROL read in the first cycle after the reset gives %h", what, first_read));
      end
    end
    release_edge = core_edges - (kind == CutBySlice ? slice_run_edges : core_run_edges);

    // watch
    // STATUS in every cycle. A training lowers training_done from its start to its end, and the transfer that
    // follows the reset shows on sts_busy. After a core reset, training_done set within the restore time is a
    // result given back. A slice reset that may have cut the training with nothing of it left runs the watch for
    // a training's time, since training_done shows a training only at its end there.
    @(negedge clk_core);
    cfg_rsel = RegStatus;
    repeat (2) @(negedge clk_core);
    done_first = -1;
    done_rise = -1;
    done_fall = -1;
    restoring = kind != CutBySlice;
    watch_edges = full_watch || kind == CutBySlice && (allowed & OutcomeTrained) != 0
                  ? count_end + 100 : ShortWatchEdges;
    for (int i = 0; i < TrainingCycles + 400; i++) begin
      @(negedge clk_core);
      done_now = sts_rdata[StatusDone];
      if (i == 0) begin
        done_start = done_now;
      end
      if (done_now && done_first < 0) begin
        done_first = core_edges;
      end
      if (done_now && i > 0 && !done_start && done_rise < 0) begin
        done_rise = core_edges;
      end
      if (!done_now && done_start && done_fall < 0) begin
        done_fall = core_edges;
      end
      if (restoring && done_first < 0 && core_edges > release_edge + RestoreEdges) begin
        restoring = 0;
      end
      if (far_end_training && done_now) begin
        far_end_to_frames();
        far_end_training = 0;
      end
      late_rise = done_rise > release_edge + RestoreEdges;
      if (late_rise ? core_edges > done_rise + 16
          : core_edges > release_edge + watch_edges && (restoring || kind == CutBySlice)) begin
        break;
      end
    end
    busy_end = busy_first_fall;

    // outcome, from FAILED and the time of training_done
    read_register(RegFailed, failed_now);
    if (late_rise) begin
      outcome = OutcomeTrained;
    end else if (failed_now[18:0] == result_failed(held_result)) begin
      outcome = held_result == ResultNone ? OutcomeNothing : OutcomeHeld;
    end else begin
      outcome = OutcomeCut;
    end
    expected = outcome == OutcomeHeld || outcome == OutcomeNothing ? held_result : cut_result;
    $display("%s: %s, %s; sts_busy low from edge %0d after the release, training_done %s", what,
             outcome_name(outcome), result_name(expected), busy_end - release_edge, done_first < 0 ? string'("clear")
             : $sformatf("from edge %0d", done_rise >= 0 ? done_rise - release_edge : done_first - release_edge));
    if ((outcome & allowed) == 0) begin
      fail($sformatf("%s: %s (FAILED %h, training_done %0d at the start of the watch, %s", what,
                     outcome_name(outcome), failed_now, done_start,
                     $sformatf("rising at edge %0d, falling at edge %0d), which this point does not allow",
                               done_rise - release_edge, done_fall - release_edge)));
    end

    // when training ran
    if (outcome == OutcomeTrained) begin
      if (busy_end < 0 || done_rise < busy_end + count_end - DoneEarlyEdges
          || done_rise > busy_end + count_end + DoneLateEdges) begin
        fail($sformatf("%s: training_done rose %0d edges after the release and %0d after the transfer end, %s", what,
                       done_rise - release_edge, done_rise - busy_end,
                       $sformatf("expected %0d to %0d after the transfer end", count_end - DoneEarlyEdges,
                                 count_end + DoneLateEdges)));
      end
    end else if (done_fall >= 0) begin
      fail($sformatf("%s: training ran, training_done fell %0d edges after the release", what,
                     done_fall - release_edge));
    end else if (kind != CutBySlice && (done_first < 0 || done_first > release_edge + RestoreEdges)) begin
      fail($sformatf("%s: the result was given back %0d edges after the release", what, done_first - release_edge));
    end else if (kind == CutBySlice && done_rise >= 0) begin
      fail($sformatf("%s: training_done rose %0d edges after the release with no training", what,
                     done_rise - release_edge));
    end

    // A slice reset leaves training_done clear when it cut the training before its end, because the training
    // that was asked for never ended. It may still be set where the reset met the train write in its transfer.
    if (kind == CutBySlice && (outcome == OutcomeNothing || outcome == OutcomeHeld && k > reference_busy_end + 1)
        && done_first >= 0) begin
      fail({what, ": training_done set with no training ended"});
    end

    // result and STATUS
    wait_busy_clear({what, ": transfer after the reset"});
    expect_result(expected, what);
    read_register(RegStatus, value);
    if (value[StatusTrainingFailed] != (expected == ResultTwoWires) || value[StatusSliceReset]
        || value[StatusBusy] || value[StatusDone] != done_now) begin
      fail($sformatf("%s: STATUS reads %h, expected training_failed %0d, training_done %0d, slice side in reset 0 %s",
                     what, value, expected == ResultTwoWires, done_now, "and busy 0"));
    end
    if (kind == CutBySlice && first_read != {13'd0, result_failed(outcome == OutcomeCut ? cut_result : held_result)})
    begin
      fail($sformatf("%s: FAILED read in the first cycle after the slice reset gives %h", what, first_read));
    end

    // traffic
    // The map written in the first cycle is put in use through the override and back. A change of the map leaves
    // the next header unchecked, so it is timed early in a frame.
    clear_faults();
    rebase_counters();
    relock(2, 20000, what);
    expect_locked(what);
    if (first_cycle_map != result_map(expected)) begin
      change_map(RegControl, MapOverride, {what, ": override on"});
    end else begin
      write_and_wait(RegControl, MapOverride);
    end
    expect_register(RegMap, 32'hFFFF_FFFF, 32'(first_cycle_map), {what, ": MAP written in the first cycle"});
    if (first_cycle_map != result_map(expected)) begin
      change_map(RegControl, 32'h0, {what, ": override off"});
    end else begin
      write_and_wait(RegControl, 32'h0);
    end
    expect_result(expected, {what, ", override cleared"});
    check_counters(what);
    held_result = expected;
  endtask

  // POINTS OF THE CUTS
  // Each row is cut at every edge from first to last, with the full watch at edge full_at. All rows run through
  // the one call of cut_training below, because the simulator copies a task's body to every call.
  typedef struct {
    int    kind;
    bit    held;
    int    first;
    int    last;
    int    full_at;
    string point;
  } CutRange;

  CutRange cut_ranges [$];

  function automatic void add_cuts(input int kind, input bit held, input int first, input int last, input int full_at,
                                   input string point);
    cut_ranges.push_back('{kind, held, first, last, full_at, point});
  endfunction

  // Once the cut training's result is in use at an edge of a row, every later edge of the row must give it too.
  task automatic run_cuts();
    int outcome;
    string letters;
    string name;
    bit ended;
    for (int row = 0; row < cut_ranges.size(); row++) begin
      name = $sformatf("%s %s, %s", kind_name(cut_ranges[row].kind), cut_ranges[row].point,
                       cut_ranges[row].held ? string'("result held") : string'("nothing held"));
      letters = "";
      ended = 0;
      for (int k = cut_ranges[row].first; k <= cut_ranges[row].last; k++) begin
        cut_training(cut_ranges[row].kind, cut_ranges[row].held, k, k == cut_ranges[row].full_at,
                     cut_ranges[row].point, outcome);
        letters = {letters, outcome_letter(outcome)};
        if (ended && outcome != OutcomeCut) begin
          fail($sformatf("%s, edge %0d: %s after the cut training's result at an earlier edge", name, k,
                         outcome_name(outcome)));
        end
        ended |= outcome == OutcomeCut;
      end
      if (cut_ranges[row].last > cut_ranges[row].first) begin
        $display("%s, edges %0d to %0d: %s", name, cut_ranges[row].first, cut_ranges[row].last, letters);
      end
    end
  endtask

  task automatic test_training_cut_short();
    int handover_last;
    int count_start;
    int count_mid;
    int count_near_end;
    int return_first;
    int return_last;

    // both resets at their minimum length, on a far end with wire 6 failed
    far_end_for(ResultWire6);
    u_far_end.skip_mode = SkipVectors;
    assert_core_reset();
    assert_slice_reset();
    u_far_end.stop();
    load_set(set_name);
    #(10000);
    u_far_end.restart();
    release_resets(1, 1);
    training_start_ps = core_release_ps;
    check_training(result_failed(ResultWire6), 6, 0, "both resets before the cut trainings");
    clear_faults();
    held_result = ResultWire6;
    rebase_counters();
    relock(2, 20000, "both resets before the cut trainings");
    check_counters("both resets before the cut trainings");

    // A full training from a train write gives the points and holds its result. The handover runs from the write's
    // edge to the first edge that sees sts_busy low, and one more. The slice side takes its configuration after
    // the write, so its count cannot end before 4,096 clk_slc cycles from the write's edge, and the result has
    // crossed back about two edges before training_done shows on sts_rdata. The return is swept from two edges
    // before the first to one edge after the second shows, which leaves two edges of margin after the crossing and
    // one for the phase of the two clocks, which differs from case to case.
    measure_training(HeldResult, 1, "full training");
    handover_last = reference_busy_end + 1;
    count_start = reference_busy_end + 4;
    count_mid = count_end / 2;
    count_near_end = count_end - 12;
    return_first = count_end - 2;
    return_last = reference_done + 1;

    // core reset alone
    add_cuts(CutByCore, 1, -1, handover_last, -1, "in the handover");
    add_cuts(CutByCore, 1, count_start, count_start, NoFullWatch, "near the start of the count");
    add_cuts(CutByCore, 1, count_mid, count_mid, count_mid, "in the middle of the count");
    add_cuts(CutByCore, 1, count_near_end, count_near_end, NoFullWatch, "near the end of the count");
    add_cuts(CutByCore, 1, return_first, return_last, return_last, "in the return");
    add_cuts(CutByCore, 0, ReloadPoint, ReloadPoint, NoFullWatch, "in the reload after both resets");
    add_cuts(CutByCore, 0, -1, handover_last, -1, "in the handover");
    add_cuts(CutByCore, 0, count_start, count_start, NoFullWatch, "near the start of the count");
    add_cuts(CutByCore, 0, count_mid, count_mid, NoFullWatch, "in the middle of the count");
    add_cuts(CutByCore, 0, count_near_end, count_near_end, NoFullWatch, "near the end of the count");
    add_cuts(CutByCore, 0, return_first, return_last, NoFullWatch, "in the return");

    // slice reset alone
    add_cuts(CutBySlice, 1, -1, handover_last, -1, "in the handover");
    add_cuts(CutBySlice, 1, count_mid, count_mid, NoFullWatch, "in the middle of the count");
    add_cuts(CutBySlice, 1, return_first, return_last, NoFullWatch, "in the return");
    add_cuts(CutBySlice, 0, count_mid, count_mid, count_mid, "in the middle of the count");
    add_cuts(CutBySlice, 0, return_last, return_last, NoFullWatch, "in the return");

    // both resets
    add_cuts(CutByBoth, 1, -1, handover_last, -1, "in the handover");
    add_cuts(CutByBoth, 1, count_mid, count_mid, NoFullWatch, "in the middle of the count");
    add_cuts(CutByBoth, 1, return_first, return_last, NoFullWatch, "in the return");

    run_cuts();
  endtask
