# the 1.2 GHz grade's modes (LZD_GRADE=1200 in the constraints), the grade slice's views
# and the bumps that the grade's top builds, in the grade's build folder
[[mode]]
name = "func"
sdc = ["constraints/lzd_top.sdc"]
vars = { LZD_MODE = "func", LZD_GRADE = "1200" }

[[mode]]
name = "shift"
sdc = ["constraints/lzd_top.sdc"]
vars = { LZD_MODE = "shift", LZD_GRADE = "1200" }

[[macro]]
name = "lzd_slice"
lef = "build/g1200/lzd_slice/abstract/lzd_slice.lef"
gds = "build/g1200/lzd_slice/final/lzd_slice.gds"
lib = { slow = "build/g1200/lzd_slice/abstract/lzd_slice_slow.lib", typical = "build/g1200/lzd_slice/abstract/lzd_slice_typical.lib", fast = "build/g1200/lzd_slice/abstract/lzd_slice_fast.lib" }

[[rebuilt]]
committed = "signoff/lzd_top.bumps.toml"
built = "build/g1200/lzd_top/pdn/bumps.toml"
