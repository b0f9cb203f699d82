// Behavioural model of the 256x64 SRAM macro for simulation.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:255];

  // The kit's model ORs write data into the old word. This one replaces the
  // word, as the macro is specified, and returns the old word on a write.
  // It is a plain always block because upset below writes mem too.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // BIT UPSETS FOR TESTBENCHES
  // The word changes with no access at the pins, as after a particle strike.
  task automatic upset(input logic [7:0] address, input logic [63:0] flips);
    mem[address] <= mem[address] ^ flips;
  endtask

  function automatic logic [63:0] stored(input logic [7:0] address);
    stored = mem[address];
  endfunction

endmodule
