// Two-stage synchroniser whose bits can land one or two clk edges late.

// SKEW SETTINGS
// Bit i of late_one lands one edge late, of late_two two edges late. With
// random_skew set, each bit that changes picks its own delay of zero to
// max_late edges at every change instead.
package slb_sync_skew_pkg;
  logic [255:0] late_one    = '0;
  logic [255:0] late_two    = '0;
  bit           random_skew = 1'b0;
  int           max_late    = 1;
endpackage

// Stands in for the RTL's slb_sync in the time base's unit testbench, with
// the same ports and parameter.
module slb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  import slb_sync_skew_pkg::*;

  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] before_previous;
  logic [WIDTH-1:0] stage1;
  int               delay[WIDTH];

  always_ff @(posedge clk) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (random_skew) begin
        if (d[i] !== previous[i]) begin
          delay[i] = $urandom_range(0, max_late);
        end
      end else begin
        delay[i] = late_two[i % 256] ? 2 : late_one[i % 256] ? 1 : 0;
      end
      case (delay[i])
        0:       stage1[i] <= d[i];
        1:       stage1[i] <= previous[i];
        default: stage1[i] <= before_previous[i];
      endcase
    end
    before_previous <= previous;
    previous        <= d;
    q               <= stage1;
  end

endmodule
