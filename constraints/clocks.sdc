# PERIODS AND MARGINS
# A generated clock's period is worked out only once the timer runs, so the
# constraints read the periods from here. Setup uncertainty is 3% of the period,
# rounded up to the specification's figure.
array set period {pll_a 709 pll_b 1356 dfr_clk 1562.5 cfg_clk 5000}
array set setup_uncertainty {pll_a 21.3 pll_b 40.7 dfr_clk 46.9 cfg_clk 150}
set period(core_clk) $period($core_master)
set setup_uncertainty(core_clk) $setup_uncertainty($core_master)

# SOURCE CLOCKS
create_clock -name pll_a -period $period(pll_a) [get_ports clk_pll_a]
create_clock -name pll_b -period $period(pll_b) [get_ports clk_pll_b]
create_clock -name dfr_clk -period $period(dfr_clk) [get_ports clk_dfr]
create_clock -name cfg_clk -period $period(cfg_clk) [get_ports clk_cfg]

# CORE CLOCK
source [file dirname [info script]]/clock_mux.sdc
create_generated_clock -name core_clk -source [get_ports clk_$core_master] -master_clock $core_master \
    -divide_by 1 -combinational $merge_out

# FORWARDED CLOCK
create_generated_clock -name clk_core_out -source $merge_out -master_clock core_clk \
    -divide_by 1 -combinational [get_ports clk_core_out]

# UNCERTAINTY
# clk_core_out launches and captures the FFT port, so it carries the core clock's figures.
set setup_uncertainty(clk_core_out) $setup_uncertainty(core_clk)
foreach clock {pll_a pll_b core_clk clk_core_out dfr_clk cfg_clk} {
    set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
}
