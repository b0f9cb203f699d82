// Behavioural model of the 256x64 SRAM macro for simulation.
// Upset requests from a testbench to the SRAM models. A request names a row
// and the word stored there, which picks out one macro with no path into the
// design, so a bench runs on the RTL and on netlists alike.
package upset_requests;

  localparam int SLOTS = 1024;

  bit        pending[SLOTS];     // two-state, so all clear at start
  bit        behind_read[SLOTS];   // land behind the next read of the word
  bit [7:0]  row[SLOTS];
  bit [63:0] word[SLOTS];
  bit [63:0] flips[SLOTS];
  int        waiting = 0;

  // Reads of one stored word, counted to time a request
  bit        watch_on = 1'b0;
  bit [7:0]  watch_row;
  bit [63:0] watch_word;
  int        watch_reads = 0;

  // The models change the state through these, since a module cannot assign
  // to a package's variables in every simulator.
  task automatic count_watched_read();
    watch_reads = watch_reads + 1;
  endtask

  task automatic landed(input int slot);
    pending[slot] = 1'b0;
    waiting = waiting - 1;
  endtask

  task automatic read_seen(input int slot);
    behind_read[slot] = 1'b0;
  endtask

endpackage

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  import upset_requests::count_watched_read, upset_requests::landed, upset_requests::read_seen;

  logic [63:0] mem [0:255];

  // The kit's model ORs write data into the old word. This one replaces the
  // word, as the macro is specified, and returns the old word on a write.
  // It is a plain always block because the upsets below write mem too.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

  // BIT UPSETS FOR TESTBENCHES
  // The word changes with no access at the pins, as after a particle strike. A
  // request lands at a falling edge, between the accesses of two rising edges.
  // One behind a read sees the read at the pins here and lands at the next
  // falling edge, after the read has been sampled.
  always @(negedge clk) begin : upsets
    bit reading;
    int slot;
    reading = ce_in === 1'b1 && we_in === 1'b0;
    if (upset_requests::watch_on && reading && addr_in == upset_requests::watch_row &&
        mem[addr_in] === upset_requests::watch_word) begin
      count_watched_read();
    end
    if (upset_requests::waiting != 0) begin
      for (slot = 0; slot < upset_requests::SLOTS; slot = slot + 1) begin
        if (upset_requests::pending[slot] && mem[upset_requests::row[slot]] === upset_requests::word[slot]) begin
          if (!upset_requests::behind_read[slot]) begin
            mem[upset_requests::row[slot]] <= mem[upset_requests::row[slot]] ^ upset_requests::flips[slot];
            landed(slot);
          end else if (reading && addr_in == upset_requests::row[slot]) begin
            read_seen(slot);
          end
        end
      end
    end
  end

endmodule
