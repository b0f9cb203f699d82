// Miter of the update queue against one mutant of it.
//
// u_ref is rtl/slb_update_queue.sv, u_mut the same file with one mutant's
// patch applied and the module renamed slb_update_queue_mut (made by
// formal/mutants/run_mutants.sh). Both take the same inputs, which are free
// in every cycle except for the rules below, each kept by slb_table with
// slb_decide and slb_sweeper. Registers without reset start at any value,
// independently in the two copies, as in silicon.
//
// RULES OF THE INPUTS
// R1 rst is high in the first cycle and free later, since the core reset
//    can come at any time (Interface, Resets).
// R2 test_enable is low. It is scan_en, high only in scan shift.
// R3 issue only to candidates, and candidates only to waiting entries,
//    except in the cycle after a reset or a FLUSH. A candidate is a bank's
//    pick of an eligible (waiting, not expired) entry, held until it
//    issues. A FLUSH clears the bank's ready flag but not the register.
// R4 every candidate is protected (protect = entry_chosen, which holds
//    the candidates and the next picks).
// R5 replace implies supersede (supersede = replace || queue_allocate).
// R6 supersede without replace is DECIDE's own queue write: an allocation
//    with allocate_newest high and DECIDE's set and way.
// R7 a low allocate_newest is the sweeper's write superseded by DECIDE's
//    write to the same way in the same cycle, so the allocated set and way
//    equal write_set and write_way.
// R8 an allocation while the queue is not open is DECIDE's refresh of an
//    entry older than half the timeout. The sweeper and raw writes wait
//    for open, and a young refresh is dropped at DECIDE instead. A refresh
//    comes without replace.
// R9 an allocation with allocate_young high is DECIDE's refresh.
// In every state some input meets all rules (all low but allocate_newest,
// and rst in the first cycle), so the rules never cut a run short and a
// proof is not vacuous. protect beyond the candidates, flush, the write
// set and way, and the allocated set, way and word are free.
//
// WHAT IS COMPARED (from the second cycle on)
// allocate_index, entry_valid, entry_waiting, busy, open, raw_open,
// wait_bubble and expired_dropped in full, and entry_newest,
// entry_overdue, entry_expired, entry_set, entry_way and entry_word of
// each valid entry. The table reads these fields only for valid entries
// (the overlay, the sweeper's match, the picks and the candidates'
// expiry). An entry that is not valid holds whatever its registers held
// before, which differs between the copies without any mutant.
//
// CLOCK GATES
// The entry registers sit behind slb_clock_gate, read here with the
// simulation model sim/ICGx1_ASAP7_75t_R.sv (latch and AND). Yosys's
// formalff -declockgate turns each gated register into one on clk enabled
// by the latched ENA | SE, and formalff -clk2ff -assume holds clk at its
// value before the rising edge, where the latch is open, so a step is one
// clock cycle and the enable is the one of that cycle.
module uq_miter (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic              flush,
  input  logic              allocate,
  input  logic [9:0]        allocate_set,
  input  logic [1:0]        allocate_way,
  input  logic [63:0]       allocate_word,
  input  logic              allocate_newest,
  input  logic              allocate_young,
  input  logic              supersede,
  input  logic              replace,
  input  logic [9:0]        write_set,
  input  logic [1:0]        write_way,
  input  logic [11:0]       issue,
  input  logic [11:0]       protect,
  input  logic [11:0]       candidate
);

  localparam int ENTRIES = 12;

  logic [3:0]               ref_allocate_index, mut_allocate_index;
  logic [ENTRIES-1:0]       ref_valid, mut_valid;
  logic [ENTRIES-1:0]       ref_waiting, mut_waiting;
  logic [ENTRIES-1:0]       ref_newest, mut_newest;
  logic [ENTRIES-1:0]       ref_overdue, mut_overdue;
  logic [ENTRIES-1:0]       ref_expired, mut_expired;
  logic [ENTRIES-1:0][9:0]  ref_set, mut_set;
  logic [ENTRIES-1:0][1:0]  ref_way, mut_way;
  logic [ENTRIES-1:0][63:0] ref_word, mut_word;
  logic                     ref_busy, mut_busy;
  logic                     ref_open, mut_open;
  logic                     ref_raw_open, mut_raw_open;
  logic                     ref_wait_bubble, mut_wait_bubble;
  logic                     ref_expired_dropped, mut_expired_dropped;

  slb_update_queue #(.ENTRIES(ENTRIES)) u_ref (
    .clk(clk), .rst(rst), .test_enable(test_enable), .flush(flush),
    .allocate(allocate), .allocate_set(allocate_set), .allocate_way(allocate_way),
    .allocate_word(allocate_word), .allocate_newest(allocate_newest), .allocate_young(allocate_young),
    .allocate_index(ref_allocate_index),
    .supersede(supersede), .replace(replace), .write_set(write_set), .write_way(write_way),
    .issue(issue), .protect(protect), .candidate(candidate),
    .entry_valid(ref_valid), .entry_waiting(ref_waiting), .entry_newest(ref_newest),
    .entry_overdue(ref_overdue), .entry_expired(ref_expired),
    .entry_set(ref_set), .entry_way(ref_way), .entry_word(ref_word),
    .busy(ref_busy), .open(ref_open), .raw_open(ref_raw_open),
    .wait_bubble(ref_wait_bubble), .expired_dropped(ref_expired_dropped)
  );

  slb_update_queue_mut #(.ENTRIES(ENTRIES)) u_mut (
    .clk(clk), .rst(rst), .test_enable(test_enable), .flush(flush),
    .allocate(allocate), .allocate_set(allocate_set), .allocate_way(allocate_way),
    .allocate_word(allocate_word), .allocate_newest(allocate_newest), .allocate_young(allocate_young),
    .allocate_index(mut_allocate_index),
    .supersede(supersede), .replace(replace), .write_set(write_set), .write_way(write_way),
    .issue(issue), .protect(protect), .candidate(candidate),
    .entry_valid(mut_valid), .entry_waiting(mut_waiting), .entry_newest(mut_newest),
    .entry_overdue(mut_overdue), .entry_expired(mut_expired),
    .entry_set(mut_set), .entry_way(mut_way), .entry_word(mut_word),
    .busy(mut_busy), .open(mut_open), .raw_open(mut_raw_open),
    .wait_bubble(mut_wait_bubble), .expired_dropped(mut_expired_dropped)
  );

  // Low in the first cycle only
  logic started = 1'b0;
  logic cleared = 1'b1;                 // reset or FLUSH in the cycle before

  always_ff @(posedge clk) begin
    started <= 1'b1;
    cleared <= rst || flush;
  end

  // Valid-qualified fields
  logic [ENTRIES-1:0] diff_newest, diff_overdue, diff_expired, diff_set, diff_way, diff_word;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      diff_newest[i] = ref_valid[i] && ref_newest[i] != mut_newest[i];
      diff_overdue[i] = ref_valid[i] && ref_overdue[i] != mut_overdue[i];
      diff_expired[i] = ref_valid[i] && ref_expired[i] != mut_expired[i];
      diff_set[i] = ref_valid[i] && ref_set[i] != mut_set[i];
      diff_way[i] = ref_valid[i] && ref_way[i] != mut_way[i];
      diff_word[i] = ref_valid[i] && ref_word[i] != mut_word[i];
    end
  end

  // DECIDE's refresh: its own write, no replace, set and way of the write
  logic decide_refresh;

  assign decide_refresh = supersede && !replace && allocate_newest
                          && allocate_set == write_set && allocate_way == write_way;

  always_comb begin
    if (!started) begin
      r1_reset: assume (rst);
    end
    r2_mission_mode: assume (!test_enable);
    r3_issue_candidate: assume ((issue & ~candidate) == '0);
    if (!cleared) begin
      r3_candidate_waiting: assume ((candidate & ~ref_waiting) == '0);
    end
    r4_candidate_protected: assume ((candidate & ~protect) == '0);
    r5_replace: assume (!replace || supersede);
    r6_decide_write: assume (!(supersede && !replace)
                             || (allocate && allocate_newest
                                 && allocate_set == write_set && allocate_way == write_way));
    r7_sweep_superseded: assume (allocate_newest
                                 || (supersede && allocate_set == write_set && allocate_way == write_way));
    r8_closed_refresh: assume (!(allocate && !ref_open) || (decide_refresh && !allocate_young));
    r9_young_refresh: assume (!(allocate && allocate_young) || decide_refresh);

    if (started) begin
      c_allocate_index: assert (ref_allocate_index == mut_allocate_index);
      c_valid: assert (ref_valid == mut_valid);
      c_waiting: assert (ref_waiting == mut_waiting);
      c_busy: assert (ref_busy == mut_busy);
      c_open: assert (ref_open == mut_open);
      c_raw_open: assert (ref_raw_open == mut_raw_open);
      c_wait_bubble: assert (ref_wait_bubble == mut_wait_bubble);
      c_expired_dropped: assert (ref_expired_dropped == mut_expired_dropped);
      c_newest: assert (diff_newest == '0);
      c_overdue: assert (diff_overdue == '0);
      c_expired: assert (diff_expired == '0);
      c_set: assert (diff_set == '0);
      c_way: assert (diff_way == '0);
      c_word: assert (diff_word == '0);
    end
  end

endmodule
