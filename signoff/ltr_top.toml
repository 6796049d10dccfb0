include = "signoff/ltr_top.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/top/synth.v"
def = "build/pnr/ltr_top/final.def"
gds = "build/pnr/ltr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ltr_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ltr_top.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ltr_slice"
lef = "build/pnr/ltr_slice/ltr_slice.lef"
gds = "build/pnr/ltr_slice/final.gds"
lib = { slow = "build/pnr/ltr_slice/ltr_slice_slow.lib", typical = "build/pnr/ltr_slice/ltr_slice_typical.lib", fast = "build/pnr/ltr_slice/ltr_slice_fast.lib" }

# Feed points on the M9 straps under each bump, as the power-grid step reports them.
[power]
sources.VDD = [
  ["M9", 34.184, 26.190], ["M9", 34.184, 31.590], ["M9", 34.184, 36.990], ["M9", 23.384, 26.190],
  ["M9", 23.384, 31.590], ["M9", 23.384, 36.990], ["M9", 34.184, 71.190], ["M9", 34.184, 76.590],
  ["M9", 34.184, 81.990], ["M9", 23.384, 71.190], ["M9", 23.384, 76.590], ["M9", 23.384, 81.990],
  ["M9", 34.184, 116.190], ["M9", 34.184, 121.590], ["M9", 34.184, 126.990], ["M9", 23.384, 116.190],
  ["M9", 23.384, 121.590], ["M9", 23.384, 126.990], ["M9", 34.184, 161.190], ["M9", 34.184, 166.590],
  ["M9", 34.184, 171.990], ["M9", 23.384, 161.190], ["M9", 23.384, 166.590], ["M9", 23.384, 171.990],
  ["M9", 34.184, 206.190], ["M9", 34.184, 211.590], ["M9", 34.184, 216.990], ["M9", 23.384, 206.190],
  ["M9", 23.384, 211.590], ["M9", 23.384, 216.990], ["M9", 77.384, 26.190], ["M9", 77.384, 31.590],
  ["M9", 77.384, 36.990], ["M9", 66.584, 26.190], ["M9", 66.584, 31.590], ["M9", 66.584, 36.990],
  ["M9", 77.384, 71.190], ["M9", 77.384, 76.590], ["M9", 77.384, 81.990], ["M9", 66.584, 71.190],
  ["M9", 66.584, 76.590], ["M9", 66.584, 81.990], ["M9", 77.384, 116.190], ["M9", 77.384, 121.590],
  ["M9", 77.384, 126.990], ["M9", 66.584, 116.190], ["M9", 66.584, 121.590], ["M9", 66.584, 126.990],
  ["M9", 77.384, 161.190], ["M9", 77.384, 166.590], ["M9", 77.384, 171.990], ["M9", 66.584, 161.190],
  ["M9", 66.584, 166.590], ["M9", 66.584, 171.990], ["M9", 77.384, 206.190], ["M9", 77.384, 211.590],
  ["M9", 77.384, 216.990], ["M9", 66.584, 206.190], ["M9", 66.584, 211.590], ["M9", 66.584, 216.990],
  ["M9", 120.584, 26.190], ["M9", 120.584, 31.590], ["M9", 120.584, 36.990], ["M9", 120.584, 71.190],
  ["M9", 120.584, 76.590], ["M9", 120.584, 81.990], ["M9", 120.584, 116.190], ["M9", 120.584, 121.590],
  ["M9", 120.584, 126.990], ["M9", 120.584, 161.190], ["M9", 120.584, 166.590], ["M9", 120.584, 171.990],
  ["M9", 120.584, 206.190], ["M9", 120.584, 211.590], ["M9", 120.584, 216.990], ["M9", 163.784, 26.190],
  ["M9", 163.784, 31.590], ["M9", 163.784, 36.990], ["M9", 163.784, 71.190], ["M9", 163.784, 76.590],
  ["M9", 163.784, 81.990], ["M9", 163.784, 116.190], ["M9", 163.784, 121.590], ["M9", 163.784, 126.990],
  ["M9", 163.784, 161.190], ["M9", 163.784, 166.590], ["M9", 163.784, 171.990], ["M9", 163.784, 206.190],
  ["M9", 163.784, 211.590], ["M9", 163.784, 216.990], ["M9", 206.984, 26.190], ["M9", 206.984, 31.590],
  ["M9", 206.984, 36.990], ["M9", 206.984, 71.190], ["M9", 206.984, 76.590], ["M9", 206.984, 81.990],
  ["M9", 206.984, 116.190], ["M9", 206.984, 121.590], ["M9", 206.984, 126.990], ["M9", 206.984, 161.190],
  ["M9", 206.984, 166.590], ["M9", 206.984, 171.990], ["M9", 206.984, 206.190], ["M9", 206.984, 211.590],
  ["M9", 206.984, 216.990], ["M9", 260.984, 26.190], ["M9", 260.984, 31.590], ["M9", 260.984, 36.990],
  ["M9", 250.184, 26.190], ["M9", 250.184, 31.590], ["M9", 250.184, 36.990], ["M9", 260.984, 71.190],
  ["M9", 260.984, 76.590], ["M9", 260.984, 81.990], ["M9", 250.184, 71.190], ["M9", 250.184, 76.590],
  ["M9", 250.184, 81.990], ["M9", 260.984, 116.190], ["M9", 260.984, 121.590], ["M9", 260.984, 126.990],
  ["M9", 250.184, 116.190], ["M9", 250.184, 121.590], ["M9", 250.184, 126.990], ["M9", 260.984, 161.190],
  ["M9", 260.984, 166.590], ["M9", 260.984, 171.990], ["M9", 250.184, 161.190], ["M9", 250.184, 166.590],
  ["M9", 250.184, 171.990], ["M9", 260.984, 206.190], ["M9", 260.984, 211.590], ["M9", 260.984, 216.990],
  ["M9", 250.184, 206.190], ["M9", 250.184, 211.590], ["M9", 250.184, 216.990], ["M9", 304.184, 26.190],
  ["M9", 304.184, 31.590], ["M9", 304.184, 36.990], ["M9", 293.384, 26.190], ["M9", 293.384, 31.590],
  ["M9", 293.384, 36.990], ["M9", 304.184, 71.190], ["M9", 304.184, 76.590], ["M9", 304.184, 81.990],
  ["M9", 293.384, 71.190], ["M9", 293.384, 76.590], ["M9", 293.384, 81.990], ["M9", 304.184, 116.190],
  ["M9", 304.184, 121.590], ["M9", 304.184, 126.990], ["M9", 293.384, 116.190], ["M9", 293.384, 121.590],
  ["M9", 293.384, 126.990], ["M9", 304.184, 161.190], ["M9", 304.184, 166.590], ["M9", 304.184, 171.990],
  ["M9", 293.384, 161.190], ["M9", 293.384, 166.590], ["M9", 293.384, 171.990], ["M9", 304.184, 206.190],
  ["M9", 304.184, 211.590], ["M9", 304.184, 216.990], ["M9", 293.384, 206.190], ["M9", 293.384, 211.590],
  ["M9", 293.384, 216.990], ["M9", 347.384, 26.190], ["M9", 347.384, 31.590], ["M9", 347.384, 36.990],
  ["M9", 336.584, 26.190], ["M9", 336.584, 31.590], ["M9", 336.584, 36.990], ["M9", 347.384, 71.190],
  ["M9", 347.384, 76.590], ["M9", 347.384, 81.990], ["M9", 336.584, 71.190], ["M9", 336.584, 76.590],
  ["M9", 336.584, 81.990], ["M9", 347.384, 116.190], ["M9", 347.384, 121.590], ["M9", 347.384, 126.990],
  ["M9", 336.584, 116.190], ["M9", 336.584, 121.590], ["M9", 336.584, 126.990], ["M9", 347.384, 161.190],
  ["M9", 347.384, 166.590], ["M9", 347.384, 171.990], ["M9", 336.584, 161.190], ["M9", 336.584, 166.590],
  ["M9", 336.584, 171.990], ["M9", 347.384, 206.190], ["M9", 347.384, 211.590], ["M9", 347.384, 216.990],
  ["M9", 336.584, 206.190], ["M9", 336.584, 211.590], ["M9", 336.584, 216.990], ["M9", 390.584, 26.190],
  ["M9", 390.584, 31.590], ["M9", 390.584, 36.990], ["M9", 390.584, 71.190], ["M9", 390.584, 76.590],
  ["M9", 390.584, 81.990], ["M9", 390.584, 116.190], ["M9", 390.584, 121.590], ["M9", 390.584, 126.990],
  ["M9", 390.584, 161.190], ["M9", 390.584, 166.590], ["M9", 390.584, 171.990], ["M9", 390.584, 206.190],
  ["M9", 390.584, 211.590], ["M9", 390.584, 216.990], ["M9", 433.784, 26.190], ["M9", 433.784, 31.590],
  ["M9", 433.784, 36.990], ["M9", 433.784, 71.190], ["M9", 433.784, 76.590], ["M9", 433.784, 81.990],
  ["M9", 433.784, 116.190], ["M9", 433.784, 121.590], ["M9", 433.784, 126.990], ["M9", 433.784, 161.190],
  ["M9", 433.784, 166.590], ["M9", 433.784, 171.990], ["M9", 433.784, 206.190], ["M9", 433.784, 211.590],
  ["M9", 433.784, 216.990], ["M9", 476.984, 26.190], ["M9", 476.984, 31.590], ["M9", 476.984, 36.990],
  ["M9", 476.984, 71.190], ["M9", 476.984, 76.590], ["M9", 476.984, 81.990], ["M9", 476.984, 116.190],
  ["M9", 476.984, 121.590], ["M9", 476.984, 126.990], ["M9", 476.984, 161.190], ["M9", 476.984, 166.590],
  ["M9", 476.984, 171.990], ["M9", 476.984, 206.190], ["M9", 476.984, 211.590], ["M9", 476.984, 216.990],
  ["M9", 530.984, 26.190], ["M9", 530.984, 31.590], ["M9", 530.984, 36.990], ["M9", 520.184, 26.190],
  ["M9", 520.184, 31.590], ["M9", 520.184, 36.990], ["M9", 530.984, 71.190], ["M9", 530.984, 76.590],
  ["M9", 530.984, 81.990], ["M9", 520.184, 71.190], ["M9", 520.184, 76.590], ["M9", 520.184, 81.990],
  ["M9", 530.984, 116.190], ["M9", 530.984, 121.590], ["M9", 530.984, 126.990], ["M9", 520.184, 116.190],
  ["M9", 520.184, 121.590], ["M9", 520.184, 126.990], ["M9", 530.984, 161.190], ["M9", 530.984, 166.590],
  ["M9", 530.984, 171.990], ["M9", 520.184, 161.190], ["M9", 520.184, 166.590], ["M9", 520.184, 171.990],
  ["M9", 530.984, 206.190], ["M9", 530.984, 211.590], ["M9", 530.984, 216.990], ["M9", 520.184, 206.190],
  ["M9", 520.184, 211.590], ["M9", 520.184, 216.990], ["M9", 574.184, 26.190], ["M9", 574.184, 31.590],
  ["M9", 574.184, 36.990], ["M9", 563.384, 26.190], ["M9", 563.384, 31.590], ["M9", 563.384, 36.990],
  ["M9", 574.184, 71.190], ["M9", 574.184, 76.590], ["M9", 574.184, 81.990], ["M9", 563.384, 71.190],
  ["M9", 563.384, 76.590], ["M9", 563.384, 81.990], ["M9", 574.184, 116.190], ["M9", 574.184, 121.590],
  ["M9", 574.184, 126.990], ["M9", 563.384, 116.190], ["M9", 563.384, 121.590], ["M9", 563.384, 126.990],
  ["M9", 574.184, 161.190], ["M9", 574.184, 166.590], ["M9", 574.184, 171.990], ["M9", 563.384, 161.190],
  ["M9", 563.384, 166.590], ["M9", 563.384, 171.990], ["M9", 574.184, 206.190], ["M9", 574.184, 211.590],
  ["M9", 574.184, 216.990], ["M9", 563.384, 206.190], ["M9", 563.384, 211.590], ["M9", 563.384, 216.990],
  ["M9", 617.384, 26.190], ["M9", 617.384, 31.590], ["M9", 617.384, 36.990], ["M9", 606.584, 26.190],
  ["M9", 606.584, 31.590], ["M9", 606.584, 36.990], ["M9", 617.384, 71.190], ["M9", 617.384, 76.590],
  ["M9", 617.384, 81.990], ["M9", 606.584, 71.190], ["M9", 606.584, 76.590], ["M9", 606.584, 81.990],
  ["M9", 617.384, 116.190], ["M9", 617.384, 121.590], ["M9", 617.384, 126.990], ["M9", 606.584, 116.190],
  ["M9", 606.584, 121.590], ["M9", 606.584, 126.990], ["M9", 617.384, 161.190], ["M9", 617.384, 166.590],
  ["M9", 617.384, 171.990], ["M9", 606.584, 161.190], ["M9", 606.584, 166.590], ["M9", 606.584, 171.990],
  ["M9", 617.384, 206.190], ["M9", 617.384, 211.590], ["M9", 617.384, 216.990], ["M9", 606.584, 206.190],
  ["M9", 606.584, 211.590], ["M9", 606.584, 216.990],
]
sources.VSS = [
  ["M9", 50.384, 48.690], ["M9", 50.384, 54.090], ["M9", 50.384, 59.490], ["M9", 50.384, 93.690],
  ["M9", 50.384, 99.090], ["M9", 50.384, 104.490], ["M9", 50.384, 138.690], ["M9", 50.384, 144.090],
  ["M9", 50.384, 149.490], ["M9", 50.384, 183.690], ["M9", 50.384, 189.090], ["M9", 50.384, 194.490],
  ["M9", 50.384, 228.690], ["M9", 50.384, 234.090], ["M9", 50.384, 239.490], ["M9", 104.384, 48.690],
  ["M9", 104.384, 54.090], ["M9", 104.384, 59.490], ["M9", 93.584, 48.690], ["M9", 93.584, 54.090],
  ["M9", 93.584, 59.490], ["M9", 104.384, 93.690], ["M9", 104.384, 99.090], ["M9", 104.384, 104.490],
  ["M9", 93.584, 93.690], ["M9", 93.584, 99.090], ["M9", 93.584, 104.490], ["M9", 104.384, 138.690],
  ["M9", 104.384, 144.090], ["M9", 104.384, 149.490], ["M9", 93.584, 138.690], ["M9", 93.584, 144.090],
  ["M9", 93.584, 149.490], ["M9", 104.384, 183.690], ["M9", 104.384, 189.090], ["M9", 104.384, 194.490],
  ["M9", 93.584, 183.690], ["M9", 93.584, 189.090], ["M9", 93.584, 194.490], ["M9", 104.384, 228.690],
  ["M9", 104.384, 234.090], ["M9", 104.384, 239.490], ["M9", 93.584, 228.690], ["M9", 93.584, 234.090],
  ["M9", 93.584, 239.490], ["M9", 147.584, 48.690], ["M9", 147.584, 54.090], ["M9", 147.584, 59.490],
  ["M9", 136.784, 48.690], ["M9", 136.784, 54.090], ["M9", 136.784, 59.490], ["M9", 147.584, 93.690],
  ["M9", 147.584, 99.090], ["M9", 147.584, 104.490], ["M9", 136.784, 93.690], ["M9", 136.784, 99.090],
  ["M9", 136.784, 104.490], ["M9", 147.584, 138.690], ["M9", 147.584, 144.090], ["M9", 147.584, 149.490],
  ["M9", 136.784, 138.690], ["M9", 136.784, 144.090], ["M9", 136.784, 149.490], ["M9", 147.584, 183.690],
  ["M9", 147.584, 189.090], ["M9", 147.584, 194.490], ["M9", 136.784, 183.690], ["M9", 136.784, 189.090],
  ["M9", 136.784, 194.490], ["M9", 147.584, 228.690], ["M9", 147.584, 234.090], ["M9", 147.584, 239.490],
  ["M9", 136.784, 228.690], ["M9", 136.784, 234.090], ["M9", 136.784, 239.490], ["M9", 190.784, 48.690],
  ["M9", 190.784, 54.090], ["M9", 190.784, 59.490], ["M9", 179.984, 48.690], ["M9", 179.984, 54.090],
  ["M9", 179.984, 59.490], ["M9", 190.784, 93.690], ["M9", 190.784, 99.090], ["M9", 190.784, 104.490],
  ["M9", 179.984, 93.690], ["M9", 179.984, 99.090], ["M9", 179.984, 104.490], ["M9", 190.784, 138.690],
  ["M9", 190.784, 144.090], ["M9", 190.784, 149.490], ["M9", 179.984, 138.690], ["M9", 179.984, 144.090],
  ["M9", 179.984, 149.490], ["M9", 190.784, 183.690], ["M9", 190.784, 189.090], ["M9", 190.784, 194.490],
  ["M9", 179.984, 183.690], ["M9", 179.984, 189.090], ["M9", 179.984, 194.490], ["M9", 190.784, 228.690],
  ["M9", 190.784, 234.090], ["M9", 190.784, 239.490], ["M9", 179.984, 228.690], ["M9", 179.984, 234.090],
  ["M9", 179.984, 239.490], ["M9", 233.984, 48.690], ["M9", 233.984, 54.090], ["M9", 233.984, 59.490],
  ["M9", 233.984, 93.690], ["M9", 233.984, 99.090], ["M9", 233.984, 104.490], ["M9", 233.984, 138.690],
  ["M9", 233.984, 144.090], ["M9", 233.984, 149.490], ["M9", 233.984, 183.690], ["M9", 233.984, 189.090],
  ["M9", 233.984, 194.490], ["M9", 233.984, 228.690], ["M9", 233.984, 234.090], ["M9", 233.984, 239.490],
  ["M9", 277.184, 48.690], ["M9", 277.184, 54.090], ["M9", 277.184, 59.490], ["M9", 277.184, 93.690],
  ["M9", 277.184, 99.090], ["M9", 277.184, 104.490], ["M9", 277.184, 138.690], ["M9", 277.184, 144.090],
  ["M9", 277.184, 149.490], ["M9", 277.184, 183.690], ["M9", 277.184, 189.090], ["M9", 277.184, 194.490],
  ["M9", 277.184, 228.690], ["M9", 277.184, 234.090], ["M9", 277.184, 239.490], ["M9", 320.384, 48.690],
  ["M9", 320.384, 54.090], ["M9", 320.384, 59.490], ["M9", 320.384, 93.690], ["M9", 320.384, 99.090],
  ["M9", 320.384, 104.490], ["M9", 320.384, 138.690], ["M9", 320.384, 144.090], ["M9", 320.384, 149.490],
  ["M9", 320.384, 183.690], ["M9", 320.384, 189.090], ["M9", 320.384, 194.490], ["M9", 320.384, 228.690],
  ["M9", 320.384, 234.090], ["M9", 320.384, 239.490], ["M9", 374.384, 48.690], ["M9", 374.384, 54.090],
  ["M9", 374.384, 59.490], ["M9", 363.584, 48.690], ["M9", 363.584, 54.090], ["M9", 363.584, 59.490],
  ["M9", 374.384, 93.690], ["M9", 374.384, 99.090], ["M9", 374.384, 104.490], ["M9", 363.584, 93.690],
  ["M9", 363.584, 99.090], ["M9", 363.584, 104.490], ["M9", 374.384, 138.690], ["M9", 374.384, 144.090],
  ["M9", 374.384, 149.490], ["M9", 363.584, 138.690], ["M9", 363.584, 144.090], ["M9", 363.584, 149.490],
  ["M9", 374.384, 183.690], ["M9", 374.384, 189.090], ["M9", 374.384, 194.490], ["M9", 363.584, 183.690],
  ["M9", 363.584, 189.090], ["M9", 363.584, 194.490], ["M9", 374.384, 228.690], ["M9", 374.384, 234.090],
  ["M9", 374.384, 239.490], ["M9", 363.584, 228.690], ["M9", 363.584, 234.090], ["M9", 363.584, 239.490],
  ["M9", 417.584, 48.690], ["M9", 417.584, 54.090], ["M9", 417.584, 59.490], ["M9", 406.784, 48.690],
  ["M9", 406.784, 54.090], ["M9", 406.784, 59.490], ["M9", 417.584, 93.690], ["M9", 417.584, 99.090],
  ["M9", 417.584, 104.490], ["M9", 406.784, 93.690], ["M9", 406.784, 99.090], ["M9", 406.784, 104.490],
  ["M9", 417.584, 138.690], ["M9", 417.584, 144.090], ["M9", 417.584, 149.490], ["M9", 406.784, 138.690],
  ["M9", 406.784, 144.090], ["M9", 406.784, 149.490], ["M9", 417.584, 183.690], ["M9", 417.584, 189.090],
  ["M9", 417.584, 194.490], ["M9", 406.784, 183.690], ["M9", 406.784, 189.090], ["M9", 406.784, 194.490],
  ["M9", 417.584, 228.690], ["M9", 417.584, 234.090], ["M9", 417.584, 239.490], ["M9", 406.784, 228.690],
  ["M9", 406.784, 234.090], ["M9", 406.784, 239.490], ["M9", 460.784, 48.690], ["M9", 460.784, 54.090],
  ["M9", 460.784, 59.490], ["M9", 449.984, 48.690], ["M9", 449.984, 54.090], ["M9", 449.984, 59.490],
  ["M9", 460.784, 93.690], ["M9", 460.784, 99.090], ["M9", 460.784, 104.490], ["M9", 449.984, 93.690],
  ["M9", 449.984, 99.090], ["M9", 449.984, 104.490], ["M9", 460.784, 138.690], ["M9", 460.784, 144.090],
  ["M9", 460.784, 149.490], ["M9", 449.984, 138.690], ["M9", 449.984, 144.090], ["M9", 449.984, 149.490],
  ["M9", 460.784, 183.690], ["M9", 460.784, 189.090], ["M9", 460.784, 194.490], ["M9", 449.984, 183.690],
  ["M9", 449.984, 189.090], ["M9", 449.984, 194.490], ["M9", 460.784, 228.690], ["M9", 460.784, 234.090],
  ["M9", 460.784, 239.490], ["M9", 449.984, 228.690], ["M9", 449.984, 234.090], ["M9", 449.984, 239.490],
  ["M9", 503.984, 48.690], ["M9", 503.984, 54.090], ["M9", 503.984, 59.490], ["M9", 503.984, 93.690],
  ["M9", 503.984, 99.090], ["M9", 503.984, 104.490], ["M9", 503.984, 138.690], ["M9", 503.984, 144.090],
  ["M9", 503.984, 149.490], ["M9", 503.984, 183.690], ["M9", 503.984, 189.090], ["M9", 503.984, 194.490],
  ["M9", 503.984, 228.690], ["M9", 503.984, 234.090], ["M9", 503.984, 239.490], ["M9", 547.184, 48.690],
  ["M9", 547.184, 54.090], ["M9", 547.184, 59.490], ["M9", 547.184, 93.690], ["M9", 547.184, 99.090],
  ["M9", 547.184, 104.490], ["M9", 547.184, 138.690], ["M9", 547.184, 144.090], ["M9", 547.184, 149.490],
  ["M9", 547.184, 183.690], ["M9", 547.184, 189.090], ["M9", 547.184, 194.490], ["M9", 547.184, 228.690],
  ["M9", 547.184, 234.090], ["M9", 547.184, 239.490], ["M9", 590.384, 48.690], ["M9", 590.384, 54.090],
  ["M9", 590.384, 59.490], ["M9", 590.384, 93.690], ["M9", 590.384, 99.090], ["M9", 590.384, 104.490],
  ["M9", 590.384, 138.690], ["M9", 590.384, 144.090], ["M9", 590.384, 149.490], ["M9", 590.384, 183.690],
  ["M9", 590.384, 189.090], ["M9", 590.384, 194.490], ["M9", 590.384, 228.690], ["M9", 590.384, 234.090],
  ["M9", 590.384, 239.490], ["M9", 644.384, 48.690], ["M9", 644.384, 54.090], ["M9", 644.384, 59.490],
  ["M9", 633.584, 48.690], ["M9", 633.584, 54.090], ["M9", 633.584, 59.490], ["M9", 644.384, 93.690],
  ["M9", 644.384, 99.090], ["M9", 644.384, 104.490], ["M9", 633.584, 93.690], ["M9", 633.584, 99.090],
  ["M9", 633.584, 104.490], ["M9", 644.384, 138.690], ["M9", 644.384, 144.090], ["M9", 644.384, 149.490],
  ["M9", 633.584, 138.690], ["M9", 633.584, 144.090], ["M9", 633.584, 149.490], ["M9", 644.384, 183.690],
  ["M9", 644.384, 189.090], ["M9", 644.384, 194.490], ["M9", 633.584, 183.690], ["M9", 633.584, 189.090],
  ["M9", 633.584, 194.490], ["M9", 644.384, 228.690], ["M9", 644.384, 234.090], ["M9", 644.384, 239.490],
  ["M9", 633.584, 228.690], ["M9", 633.584, 234.090], ["M9", 633.584, 239.490],
]

[[inserted]]
hold = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches each chain through the top and one slice, and the RTL ties scan_out low and the slices' scan inputs low; with scan_en at 0 a slice ignores its scan inputs"

[[allow]]
what = "latch"
names = ["scan_lockup_5"]
reason = "the layout flow puts a lockup latch where scan chain 5 passes between the ring-clock and the core-clock flops"

[[allow]]
what = "unread_input"
names = [
  "mig_update[34]", "mig_update[35]", "mig_update[36]", "mig_update[37]", "mig_update[38]", "mig_update[39]",
  "mig_update[40]", "mig_update[41]", "mig_update[42]", "mig_update[43]", "mig_update[44]", "mig_update[45]",
  "mig_update[46]", "mig_update[47]", "mig_update[48]", "mig_update[49]", "mig_update[50]", "mig_update[51]",
  "mig_update[52]", "mig_update[53]", "mig_update[54]", "mig_update[55]", "mig_update[56]", "mig_update[57]",
  "mig_update[58]", "mig_update[59]", "mig_update[60]", "mig_update[61]", "mig_update[62]", "mig_update[63]",
]
reason = "reserved bits of the migration update, which the interface specification says are ignored"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset asserts at once and is released by a two-stage synchronizer on its own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode hands the reset pins straight to the logic, and the tester holds them still while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.ring_up"]
reason = "ring-side request and reset state, level signals of the four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bus.acknowledge", "u_reg_bus.core_down"]
reason = "core-side acknowledge and reset state, level signals of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "the ring side holds the access from before it raises the request until it sees the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bus.response_status", "u_reg_bus.response_data"]
reason = "the core side holds the response while the acknowledge is high"

# The specification gives the scan ports a budget in shift only. In func they still reach the scan flops' test
# inputs, so they keep the 40% budget of the other fast ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
