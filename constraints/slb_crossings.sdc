# CLK_TS TO CLK_CORE
# The Gray-coded time count is sampled by two-flop synchronisers in clk_core. A code holds for a
# whole clk_ts period (6.4 ns), so a bound of 1 ns on every bit keeps the bits' spread far below
# that, and the synchronised count is never off by more than one. The jump to zero after rst_ts_n
# changes several bits at once; the restarting level, synchronised the same way, falls one clk_ts
# cycle after it, and the core counts no tick until then. Shift mode keeps the same bound.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ts] -to [get_clocks clk_core] 1000

# The two clocks are asynchronous, so hold between them has no defined edge pair; the
# synchronisers deal with metastability.
set_false_path -hold -from [get_clocks clk_ts] -to [get_clocks clk_core]
