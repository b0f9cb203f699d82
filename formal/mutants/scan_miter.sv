// Miter of the block's scan outputs against a mutant of rtl/slb.sv.
//
// u_ref is the block, u_mut the block with one patch applied and its module
// renamed slb_mut (formal/mutants/run_scan_mutants.sh). All inputs are free
// in every cycle, test_mode and scan_en included, and all 16 scan outputs
// are compared from the first cycle. The other outputs are left out: the
// patches change one pin of one scan output gate, whose output is a bit of
// scan_out and is read by nothing else in the block (slb.sv, SCAN OUTPUTS),
// so the rest of the two blocks is the same logic on the same inputs.
module scan_miter (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ts,
  input  logic         rst_ts_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  input  logic         in_valid,
  input  logic [255:0] in_data,
  input  logic         out_ready
);

  logic [15:0] ref_scan_out, mut_scan_out;

  slb u_ref (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_ts(clk_ts), .rst_ts_n(rst_ts_n),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(ref_scan_out),
    .in_valid(in_valid), .in_ready(), .in_data(in_data),
    .out_valid(), .out_ready(out_ready), .out_data(), .out_instance(), .out_status()
  );

  slb_mut u_mut (
    .clk_core(clk_core), .rst_core_n(rst_core_n), .clk_ts(clk_ts), .rst_ts_n(rst_ts_n),
    .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(mut_scan_out),
    .in_valid(in_valid), .in_ready(), .in_data(in_data),
    .out_valid(), .out_ready(out_ready), .out_data(), .out_instance(), .out_status()
  );

  always_comb begin
    c_scan_out: assert (ref_scan_out == mut_scan_out);
  end

endmodule
