# The slice of the 1.2 GHz grade, read after flow/lzd_slice.cfg.tcl (LZD_GRADE=1200).

# The outline and pin places of the 1.0667 GHz slice stay: the top's frame holds four
# slices of this size. The grade's cells may take the area that keeps the slice at 55%.
set die_size {119.232 257.040}
