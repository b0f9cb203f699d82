// Miter of the update queue against one mutant of it.
//
// u_ref is rtl/slb_update_queue.sv, u_mut the same file with one mutant's
// patch applied and the module renamed slb_update_queue_mut (made by
// formal/mutants/run_mutants.sh). Both take the same inputs, which are free
// in every cycle except for the rules below, each of which slb_table
// (rtl/slb_table.sv, with rtl/slb_decide.sv and rtl/slb_sweeper.sv) keeps.
// The registers without reset start at any value, independently in the two
// copies, as in silicon.
//
// RULES OF THE INPUTS
// R1 rst is high in the first cycle (the check starts from reset). Later it
//    is free: the core reset can come at any time (doc/interface.rst,
//    Resets).
// R2 test_enable is low: it is scan_en, high only in scan shift
//    (doc/interface.rst, Scan shift); the equivalence job holds it at 0 too.
// R3 issue only to waiting entries. queue_issue is the candidate of a bank
//    that takes its write (slb_table.sv:545-547); a candidate is a pick of
//    an eligible entry, eligible = entry_waiting (421), and the pick is
//    kept until it issues (474-476), protected from a learn's drop
//    (protect = entry_chosen, 360 and 479), and no longer ready after a
//    FLUSH (476-478) or reset.
// R4 replace implies supersede: supersede = replace || queue_allocate
//    (slb_decide.sv:184).
// R5 supersede without replace is DECIDE's own queue write: queue_allocate
//    implies queue_claim (slb_decide.sv:177-178), and a claim gives the
//    queue DECIDE's set and way (slb_table.sv:337-339) with allocate_newest
//    high (slb_table.sv:353).
// R6 a low allocate_newest is the sweeper's write superseded by DECIDE's
//    write to the same way in the same cycle (slb_table.sv:336 and 353):
//    there is no claim then, so the queue takes the sweeper's set and way
//    (slb_table.sv:338-339), which equal write_set and write_way.
// R7 an allocation while busy is a refresh from DECIDE: the sweeper needs
//    queue_open = !queue_busy (slb_table.sv:335, slb_sweeper.sv:321) and a
//    raw write needs !queue_busy (slb_decide.sv:177); a refresh of an old
//    entry is never dropped (slb_decide.sv:177, doc/interface.rst: "An
//    older refresh is never dropped"), so busy does not stop allocation.
//    A refresh is a hit (slb_decide.sv:139, 175), a learn or rebind is not
//    (slb_decide.sv:140, 183), so it comes without replace.
// In every state some input meets all rules (all low but allocate_newest,
// and rst in the first cycle), so the rules never cut a run short and a
// proof is not vacuous.
// protect, flush, the write set and way, the allocated set, way and word
// are free.
//
// WHAT IS COMPARED (from the second cycle on)
// allocate_index, entry_valid, entry_waiting, busy and wait_bubble in full;
// entry_newest, entry_overdue, entry_set, entry_way and entry_word of each
// valid entry. The table reads these fields only for valid entries: the
// overlay takes entry_valid[i] && entry_newest[i] (slb_table.sv:635), the
// sweeper entry_valid[i] && entry_set[i] (slb_sweeper.sv:217), and the
// write candidates and their urgency take waiting entries only (eligible,
// slb_table.sv:421, and next_entry at 512; a waiting entry is valid). An
// entry that is not valid holds whatever its registers held before reset,
// which differs between the copies without any mutant.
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
  input  logic              supersede,
  input  logic              replace,
  input  logic [9:0]        write_set,
  input  logic [1:0]        write_way,
  input  logic [11:0]       issue,
  input  logic [11:0]       protect
);

  localparam int ENTRIES = 12;

  logic [3:0]               ref_allocate_index, mut_allocate_index;
  logic [ENTRIES-1:0]       ref_valid, mut_valid;
  logic [ENTRIES-1:0]       ref_waiting, mut_waiting;
  logic [ENTRIES-1:0]       ref_newest, mut_newest;
  logic [ENTRIES-1:0]       ref_overdue, mut_overdue;
  logic [ENTRIES-1:0][9:0]  ref_set, mut_set;
  logic [ENTRIES-1:0][1:0]  ref_way, mut_way;
  logic [ENTRIES-1:0][63:0] ref_word, mut_word;
  logic                     ref_busy, mut_busy;
  logic                     ref_wait_bubble, mut_wait_bubble;

  slb_update_queue #(.ENTRIES(ENTRIES)) u_ref (
    .clk(clk), .rst(rst), .test_enable(test_enable), .flush(flush),
    .allocate(allocate), .allocate_set(allocate_set), .allocate_way(allocate_way),
    .allocate_word(allocate_word), .allocate_newest(allocate_newest),
    .allocate_index(ref_allocate_index),
    .supersede(supersede), .replace(replace), .write_set(write_set), .write_way(write_way),
    .issue(issue), .protect(protect),
    .entry_valid(ref_valid), .entry_waiting(ref_waiting), .entry_newest(ref_newest),
    .entry_overdue(ref_overdue), .entry_set(ref_set), .entry_way(ref_way), .entry_word(ref_word),
    .busy(ref_busy), .wait_bubble(ref_wait_bubble)
  );

  slb_update_queue_mut #(.ENTRIES(ENTRIES)) u_mut (
    .clk(clk), .rst(rst), .test_enable(test_enable), .flush(flush),
    .allocate(allocate), .allocate_set(allocate_set), .allocate_way(allocate_way),
    .allocate_word(allocate_word), .allocate_newest(allocate_newest),
    .allocate_index(mut_allocate_index),
    .supersede(supersede), .replace(replace), .write_set(write_set), .write_way(write_way),
    .issue(issue), .protect(protect),
    .entry_valid(mut_valid), .entry_waiting(mut_waiting), .entry_newest(mut_newest),
    .entry_overdue(mut_overdue), .entry_set(mut_set), .entry_way(mut_way), .entry_word(mut_word),
    .busy(mut_busy), .wait_bubble(mut_wait_bubble)
  );

  // Low in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Valid-qualified fields
  logic [ENTRIES-1:0] diff_newest, diff_overdue, diff_set, diff_way, diff_word;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      diff_newest[i] = ref_valid[i] && ref_newest[i] != mut_newest[i];
      diff_overdue[i] = ref_valid[i] && ref_overdue[i] != mut_overdue[i];
      diff_set[i] = ref_valid[i] && ref_set[i] != mut_set[i];
      diff_way[i] = ref_valid[i] && ref_way[i] != mut_way[i];
      diff_word[i] = ref_valid[i] && ref_word[i] != mut_word[i];
    end
  end

  always_comb begin
    // R1
    if (!started) begin
      r1_reset: assume (rst);
    end
    // R2
    r2_mission_mode: assume (!test_enable);
    // R3
    r3_issue_waiting: assume ((issue & ~ref_waiting) == '0);
    // R4
    r4_replace: assume (!replace || supersede);
    // R5
    r5_decide_write: assume (!(supersede && !replace)
                             || (allocate && allocate_newest
                                 && allocate_set == write_set && allocate_way == write_way));
    // R6
    r6_sweep_superseded: assume (allocate_newest
                                 || (supersede && allocate_set == write_set && allocate_way == write_way));
    // R7
    r7_busy_refresh: assume (!(allocate && ref_busy)
                             || (supersede && !replace && allocate_newest
                                 && allocate_set == write_set && allocate_way == write_way));

    if (started) begin
      c_allocate_index: assert (ref_allocate_index == mut_allocate_index);
      c_valid: assert (ref_valid == mut_valid);
      c_waiting: assert (ref_waiting == mut_waiting);
      c_busy: assert (ref_busy == mut_busy);
      c_wait_bubble: assert (ref_wait_bubble == mut_wait_bubble);
      c_newest: assert (diff_newest == '0);
      c_overdue: assert (diff_overdue == '0);
      c_set: assert (diff_set == '0);
      c_way: assert (diff_way == '0);
      c_word: assert (diff_word == '0);
    end
  end

endmodule
