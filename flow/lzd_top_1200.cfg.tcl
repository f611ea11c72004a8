# The top of the 1.2 GHz grade, read after flow/lzd_top.cfg.tcl (LZD_GRADE=1200).

# the slices' port budgets of the grade, for the ECO step on the links (the slices'
# views let the top's side of slice 0's in_data[112] run through an INVx1 of 161 ps,
# 8.4 ps past the budget in flat timing, dev trial t8d)
set eco_link_budgets {out_ready 356.0 core_clk {} scan_* {} core_rst_n {} test_mode {} * 500.0}
# port registers within 5% of the grade's period (41.7 ps) of their mean at every corner
set clock_early_limit 35.0
