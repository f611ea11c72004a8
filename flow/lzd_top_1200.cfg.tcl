# The top of the 1.2 GHz grade, read after flow/lzd_top.cfg.tcl (LZD_GRADE=1200).
