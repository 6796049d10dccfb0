include = "signoff/ltr_top.limits.toml"
design = "design.json"
# Every tool's time-out is multiplied by this; at 2 the audits' was 120 minutes. The top's two constraint audits took 5,696 to
# about 7,200 s in the record runs of release 1.0, and in the record run of release 1.1 were
# stopped at the 7,200 s of patience 2 with about 93% of the top's ports audited.
patience = 3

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
  ["M9", 20.684, 6.440], ["M9", 20.684, 11.840], ["M9", 20.684, 17.240], ["M9", 15.284, 6.440],
  ["M9", 15.284, 11.840], ["M9", 15.284, 17.240], ["M9", 9.884, 6.440], ["M9", 9.884, 11.840],
  ["M9", 9.884, 17.240], ["M9", 20.684, 50.440], ["M9", 20.684, 55.840], ["M9", 20.684, 61.240],
  ["M9", 15.284, 50.440], ["M9", 15.284, 55.840], ["M9", 15.284, 61.240], ["M9", 9.884, 50.440],
  ["M9", 9.884, 55.840], ["M9", 9.884, 61.240], ["M9", 20.684, 94.440], ["M9", 20.684, 99.840],
  ["M9", 20.684, 105.240], ["M9", 15.284, 94.440], ["M9", 15.284, 99.840], ["M9", 15.284, 105.240],
  ["M9", 9.884, 94.440], ["M9", 9.884, 99.840], ["M9", 9.884, 105.240], ["M9", 20.684, 138.440],
  ["M9", 20.684, 143.840], ["M9", 20.684, 149.240], ["M9", 15.284, 138.440], ["M9", 15.284, 143.840],
  ["M9", 15.284, 149.240], ["M9", 9.884, 138.440], ["M9", 9.884, 143.840], ["M9", 9.884, 149.240],
  ["M9", 20.684, 182.440], ["M9", 20.684, 187.840], ["M9", 20.684, 193.240], ["M9", 15.284, 182.440],
  ["M9", 15.284, 187.840], ["M9", 15.284, 193.240], ["M9", 9.884, 182.440], ["M9", 9.884, 187.840],
  ["M9", 9.884, 193.240], ["M9", 20.684, 226.440], ["M9", 20.684, 231.840], ["M9", 20.684, 237.240],
  ["M9", 15.284, 226.440], ["M9", 15.284, 231.840], ["M9", 15.284, 237.240], ["M9", 9.884, 226.440],
  ["M9", 9.884, 231.840], ["M9", 9.884, 237.240], ["M9", 63.884, 6.440], ["M9", 63.884, 11.840],
  ["M9", 63.884, 17.240], ["M9", 58.484, 6.440], ["M9", 58.484, 11.840], ["M9", 58.484, 17.240],
  ["M9", 53.084, 6.440], ["M9", 53.084, 11.840], ["M9", 53.084, 17.240], ["M9", 63.884, 50.440],
  ["M9", 63.884, 55.840], ["M9", 63.884, 61.240], ["M9", 58.484, 50.440], ["M9", 58.484, 55.840],
  ["M9", 58.484, 61.240], ["M9", 53.084, 50.440], ["M9", 53.084, 55.840], ["M9", 53.084, 61.240],
  ["M9", 63.884, 94.440], ["M9", 63.884, 99.840], ["M9", 63.884, 105.240], ["M9", 58.484, 94.440],
  ["M9", 58.484, 99.840], ["M9", 58.484, 105.240], ["M9", 53.084, 94.440], ["M9", 53.084, 99.840],
  ["M9", 53.084, 105.240], ["M9", 63.884, 138.440], ["M9", 63.884, 143.840], ["M9", 63.884, 149.240],
  ["M9", 58.484, 138.440], ["M9", 58.484, 143.840], ["M9", 58.484, 149.240], ["M9", 53.084, 138.440],
  ["M9", 53.084, 143.840], ["M9", 53.084, 149.240], ["M9", 63.884, 182.440], ["M9", 63.884, 187.840],
  ["M9", 63.884, 193.240], ["M9", 58.484, 182.440], ["M9", 58.484, 187.840], ["M9", 58.484, 193.240],
  ["M9", 53.084, 182.440], ["M9", 53.084, 187.840], ["M9", 53.084, 193.240], ["M9", 63.884, 226.440],
  ["M9", 63.884, 231.840], ["M9", 63.884, 237.240], ["M9", 58.484, 226.440], ["M9", 58.484, 231.840],
  ["M9", 58.484, 237.240], ["M9", 53.084, 226.440], ["M9", 53.084, 231.840], ["M9", 53.084, 237.240],
  ["M9", 107.084, 6.440], ["M9", 107.084, 11.840], ["M9", 107.084, 17.240], ["M9", 101.684, 6.440],
  ["M9", 101.684, 11.840], ["M9", 101.684, 17.240], ["M9", 96.284, 6.440], ["M9", 96.284, 11.840],
  ["M9", 96.284, 17.240], ["M9", 107.084, 50.440], ["M9", 107.084, 55.840], ["M9", 107.084, 61.240],
  ["M9", 101.684, 50.440], ["M9", 101.684, 55.840], ["M9", 101.684, 61.240], ["M9", 96.284, 50.440],
  ["M9", 96.284, 55.840], ["M9", 96.284, 61.240], ["M9", 107.084, 94.440], ["M9", 107.084, 99.840],
  ["M9", 107.084, 105.240], ["M9", 101.684, 94.440], ["M9", 101.684, 99.840], ["M9", 101.684, 105.240],
  ["M9", 96.284, 94.440], ["M9", 96.284, 99.840], ["M9", 96.284, 105.240], ["M9", 107.084, 138.440],
  ["M9", 107.084, 143.840], ["M9", 107.084, 149.240], ["M9", 101.684, 138.440], ["M9", 101.684, 143.840],
  ["M9", 101.684, 149.240], ["M9", 96.284, 138.440], ["M9", 96.284, 143.840], ["M9", 96.284, 149.240],
  ["M9", 107.084, 182.440], ["M9", 107.084, 187.840], ["M9", 107.084, 193.240], ["M9", 101.684, 182.440],
  ["M9", 101.684, 187.840], ["M9", 101.684, 193.240], ["M9", 96.284, 182.440], ["M9", 96.284, 187.840],
  ["M9", 96.284, 193.240], ["M9", 107.084, 226.440], ["M9", 107.084, 231.840], ["M9", 107.084, 237.240],
  ["M9", 101.684, 226.440], ["M9", 101.684, 231.840], ["M9", 101.684, 237.240], ["M9", 96.284, 226.440],
  ["M9", 96.284, 231.840], ["M9", 96.284, 237.240], ["M9", 150.284, 6.440], ["M9", 150.284, 11.840],
  ["M9", 150.284, 17.240], ["M9", 144.884, 6.440], ["M9", 144.884, 11.840], ["M9", 144.884, 17.240],
  ["M9", 139.484, 6.440], ["M9", 139.484, 11.840], ["M9", 139.484, 17.240], ["M9", 150.284, 50.440],
  ["M9", 150.284, 55.840], ["M9", 150.284, 61.240], ["M9", 144.884, 50.440], ["M9", 144.884, 55.840],
  ["M9", 144.884, 61.240], ["M9", 139.484, 50.440], ["M9", 139.484, 55.840], ["M9", 139.484, 61.240],
  ["M9", 150.284, 94.440], ["M9", 150.284, 99.840], ["M9", 150.284, 105.240], ["M9", 144.884, 94.440],
  ["M9", 144.884, 99.840], ["M9", 144.884, 105.240], ["M9", 139.484, 94.440], ["M9", 139.484, 99.840],
  ["M9", 139.484, 105.240], ["M9", 150.284, 138.440], ["M9", 150.284, 143.840], ["M9", 150.284, 149.240],
  ["M9", 144.884, 138.440], ["M9", 144.884, 143.840], ["M9", 144.884, 149.240], ["M9", 139.484, 138.440],
  ["M9", 139.484, 143.840], ["M9", 139.484, 149.240], ["M9", 150.284, 182.440], ["M9", 150.284, 187.840],
  ["M9", 150.284, 193.240], ["M9", 144.884, 182.440], ["M9", 144.884, 187.840], ["M9", 144.884, 193.240],
  ["M9", 139.484, 182.440], ["M9", 139.484, 187.840], ["M9", 139.484, 193.240], ["M9", 150.284, 226.440],
  ["M9", 150.284, 231.840], ["M9", 150.284, 237.240], ["M9", 144.884, 226.440], ["M9", 144.884, 231.840],
  ["M9", 144.884, 237.240], ["M9", 139.484, 226.440], ["M9", 139.484, 231.840], ["M9", 139.484, 237.240],
  ["M9", 193.484, 6.440], ["M9", 193.484, 11.840], ["M9", 193.484, 17.240], ["M9", 188.084, 6.440],
  ["M9", 188.084, 11.840], ["M9", 188.084, 17.240], ["M9", 182.684, 6.440], ["M9", 182.684, 11.840],
  ["M9", 182.684, 17.240], ["M9", 193.484, 50.440], ["M9", 193.484, 55.840], ["M9", 193.484, 61.240],
  ["M9", 188.084, 50.440], ["M9", 188.084, 55.840], ["M9", 188.084, 61.240], ["M9", 182.684, 50.440],
  ["M9", 182.684, 55.840], ["M9", 182.684, 61.240], ["M9", 193.484, 94.440], ["M9", 193.484, 99.840],
  ["M9", 193.484, 105.240], ["M9", 188.084, 94.440], ["M9", 188.084, 99.840], ["M9", 188.084, 105.240],
  ["M9", 182.684, 94.440], ["M9", 182.684, 99.840], ["M9", 182.684, 105.240], ["M9", 193.484, 138.440],
  ["M9", 193.484, 143.840], ["M9", 193.484, 149.240], ["M9", 188.084, 138.440], ["M9", 188.084, 143.840],
  ["M9", 188.084, 149.240], ["M9", 182.684, 138.440], ["M9", 182.684, 143.840], ["M9", 182.684, 149.240],
  ["M9", 193.484, 182.440], ["M9", 193.484, 187.840], ["M9", 193.484, 193.240], ["M9", 188.084, 182.440],
  ["M9", 188.084, 187.840], ["M9", 188.084, 193.240], ["M9", 182.684, 182.440], ["M9", 182.684, 187.840],
  ["M9", 182.684, 193.240], ["M9", 193.484, 226.440], ["M9", 193.484, 231.840], ["M9", 193.484, 237.240],
  ["M9", 188.084, 226.440], ["M9", 188.084, 231.840], ["M9", 188.084, 237.240], ["M9", 182.684, 226.440],
  ["M9", 182.684, 231.840], ["M9", 182.684, 237.240], ["M9", 236.684, 6.440], ["M9", 236.684, 11.840],
  ["M9", 236.684, 17.240], ["M9", 231.284, 6.440], ["M9", 231.284, 11.840], ["M9", 231.284, 17.240],
  ["M9", 236.684, 50.440], ["M9", 236.684, 55.840], ["M9", 236.684, 61.240], ["M9", 231.284, 50.440],
  ["M9", 231.284, 55.840], ["M9", 231.284, 61.240], ["M9", 236.684, 94.440], ["M9", 236.684, 99.840],
  ["M9", 236.684, 105.240], ["M9", 231.284, 94.440], ["M9", 231.284, 99.840], ["M9", 231.284, 105.240],
  ["M9", 236.684, 138.440], ["M9", 236.684, 143.840], ["M9", 236.684, 149.240], ["M9", 231.284, 138.440],
  ["M9", 231.284, 143.840], ["M9", 231.284, 149.240], ["M9", 236.684, 182.440], ["M9", 236.684, 187.840],
  ["M9", 236.684, 193.240], ["M9", 231.284, 182.440], ["M9", 231.284, 187.840], ["M9", 231.284, 193.240],
  ["M9", 236.684, 226.440], ["M9", 236.684, 231.840], ["M9", 236.684, 237.240], ["M9", 231.284, 226.440],
  ["M9", 231.284, 231.840], ["M9", 231.284, 237.240], ["M9", 285.284, 6.440], ["M9", 285.284, 11.840],
  ["M9", 285.284, 17.240], ["M9", 279.884, 6.440], ["M9", 279.884, 11.840], ["M9", 279.884, 17.240],
  ["M9", 274.484, 6.440], ["M9", 274.484, 11.840], ["M9", 274.484, 17.240], ["M9", 285.284, 50.440],
  ["M9", 285.284, 55.840], ["M9", 285.284, 61.240], ["M9", 279.884, 50.440], ["M9", 279.884, 55.840],
  ["M9", 279.884, 61.240], ["M9", 274.484, 50.440], ["M9", 274.484, 55.840], ["M9", 274.484, 61.240],
  ["M9", 285.284, 94.440], ["M9", 285.284, 99.840], ["M9", 285.284, 105.240], ["M9", 279.884, 94.440],
  ["M9", 279.884, 99.840], ["M9", 279.884, 105.240], ["M9", 274.484, 94.440], ["M9", 274.484, 99.840],
  ["M9", 274.484, 105.240], ["M9", 285.284, 138.440], ["M9", 285.284, 143.840], ["M9", 285.284, 149.240],
  ["M9", 279.884, 138.440], ["M9", 279.884, 143.840], ["M9", 279.884, 149.240], ["M9", 274.484, 138.440],
  ["M9", 274.484, 143.840], ["M9", 274.484, 149.240], ["M9", 285.284, 182.440], ["M9", 285.284, 187.840],
  ["M9", 285.284, 193.240], ["M9", 279.884, 182.440], ["M9", 279.884, 187.840], ["M9", 279.884, 193.240],
  ["M9", 274.484, 182.440], ["M9", 274.484, 187.840], ["M9", 274.484, 193.240], ["M9", 285.284, 226.440],
  ["M9", 285.284, 231.840], ["M9", 285.284, 237.240], ["M9", 279.884, 226.440], ["M9", 279.884, 231.840],
  ["M9", 279.884, 237.240], ["M9", 274.484, 226.440], ["M9", 274.484, 231.840], ["M9", 274.484, 237.240],
  ["M9", 328.484, 6.440], ["M9", 328.484, 11.840], ["M9", 328.484, 17.240], ["M9", 323.084, 6.440],
  ["M9", 323.084, 11.840], ["M9", 323.084, 17.240], ["M9", 317.684, 6.440], ["M9", 317.684, 11.840],
  ["M9", 317.684, 17.240], ["M9", 328.484, 50.440], ["M9", 328.484, 55.840], ["M9", 328.484, 61.240],
  ["M9", 323.084, 50.440], ["M9", 323.084, 55.840], ["M9", 323.084, 61.240], ["M9", 317.684, 50.440],
  ["M9", 317.684, 55.840], ["M9", 317.684, 61.240], ["M9", 328.484, 94.440], ["M9", 328.484, 99.840],
  ["M9", 328.484, 105.240], ["M9", 323.084, 94.440], ["M9", 323.084, 99.840], ["M9", 323.084, 105.240],
  ["M9", 317.684, 94.440], ["M9", 317.684, 99.840], ["M9", 317.684, 105.240], ["M9", 328.484, 138.440],
  ["M9", 328.484, 143.840], ["M9", 328.484, 149.240], ["M9", 323.084, 138.440], ["M9", 323.084, 143.840],
  ["M9", 323.084, 149.240], ["M9", 317.684, 138.440], ["M9", 317.684, 143.840], ["M9", 317.684, 149.240],
  ["M9", 328.484, 182.440], ["M9", 328.484, 187.840], ["M9", 328.484, 193.240], ["M9", 323.084, 182.440],
  ["M9", 323.084, 187.840], ["M9", 323.084, 193.240], ["M9", 317.684, 182.440], ["M9", 317.684, 187.840],
  ["M9", 317.684, 193.240], ["M9", 328.484, 226.440], ["M9", 328.484, 231.840], ["M9", 328.484, 237.240],
  ["M9", 323.084, 226.440], ["M9", 323.084, 231.840], ["M9", 323.084, 237.240], ["M9", 317.684, 226.440],
  ["M9", 317.684, 231.840], ["M9", 317.684, 237.240], ["M9", 371.684, 6.440], ["M9", 371.684, 11.840],
  ["M9", 371.684, 17.240], ["M9", 366.284, 6.440], ["M9", 366.284, 11.840], ["M9", 366.284, 17.240],
  ["M9", 360.884, 6.440], ["M9", 360.884, 11.840], ["M9", 360.884, 17.240], ["M9", 371.684, 50.440],
  ["M9", 371.684, 55.840], ["M9", 371.684, 61.240], ["M9", 366.284, 50.440], ["M9", 366.284, 55.840],
  ["M9", 366.284, 61.240], ["M9", 360.884, 50.440], ["M9", 360.884, 55.840], ["M9", 360.884, 61.240],
  ["M9", 371.684, 94.440], ["M9", 371.684, 99.840], ["M9", 371.684, 105.240], ["M9", 366.284, 94.440],
  ["M9", 366.284, 99.840], ["M9", 366.284, 105.240], ["M9", 360.884, 94.440], ["M9", 360.884, 99.840],
  ["M9", 360.884, 105.240], ["M9", 371.684, 138.440], ["M9", 371.684, 143.840], ["M9", 371.684, 149.240],
  ["M9", 366.284, 138.440], ["M9", 366.284, 143.840], ["M9", 366.284, 149.240], ["M9", 360.884, 138.440],
  ["M9", 360.884, 143.840], ["M9", 360.884, 149.240], ["M9", 371.684, 182.440], ["M9", 371.684, 187.840],
  ["M9", 371.684, 193.240], ["M9", 366.284, 182.440], ["M9", 366.284, 187.840], ["M9", 366.284, 193.240],
  ["M9", 360.884, 182.440], ["M9", 360.884, 187.840], ["M9", 360.884, 193.240], ["M9", 371.684, 226.440],
  ["M9", 371.684, 231.840], ["M9", 371.684, 237.240], ["M9", 366.284, 226.440], ["M9", 366.284, 231.840],
  ["M9", 366.284, 237.240], ["M9", 360.884, 226.440], ["M9", 360.884, 231.840], ["M9", 360.884, 237.240],
  ["M9", 414.884, 6.440], ["M9", 414.884, 11.840], ["M9", 414.884, 17.240], ["M9", 409.484, 6.440],
  ["M9", 409.484, 11.840], ["M9", 409.484, 17.240], ["M9", 404.084, 6.440], ["M9", 404.084, 11.840],
  ["M9", 404.084, 17.240], ["M9", 414.884, 50.440], ["M9", 414.884, 55.840], ["M9", 414.884, 61.240],
  ["M9", 409.484, 50.440], ["M9", 409.484, 55.840], ["M9", 409.484, 61.240], ["M9", 404.084, 50.440],
  ["M9", 404.084, 55.840], ["M9", 404.084, 61.240], ["M9", 414.884, 94.440], ["M9", 414.884, 99.840],
  ["M9", 414.884, 105.240], ["M9", 409.484, 94.440], ["M9", 409.484, 99.840], ["M9", 409.484, 105.240],
  ["M9", 404.084, 94.440], ["M9", 404.084, 99.840], ["M9", 404.084, 105.240], ["M9", 414.884, 138.440],
  ["M9", 414.884, 143.840], ["M9", 414.884, 149.240], ["M9", 409.484, 138.440], ["M9", 409.484, 143.840],
  ["M9", 409.484, 149.240], ["M9", 404.084, 138.440], ["M9", 404.084, 143.840], ["M9", 404.084, 149.240],
  ["M9", 414.884, 182.440], ["M9", 414.884, 187.840], ["M9", 414.884, 193.240], ["M9", 409.484, 182.440],
  ["M9", 409.484, 187.840], ["M9", 409.484, 193.240], ["M9", 404.084, 182.440], ["M9", 404.084, 187.840],
  ["M9", 404.084, 193.240], ["M9", 414.884, 226.440], ["M9", 414.884, 231.840], ["M9", 414.884, 237.240],
  ["M9", 409.484, 226.440], ["M9", 409.484, 231.840], ["M9", 409.484, 237.240], ["M9", 404.084, 226.440],
  ["M9", 404.084, 231.840], ["M9", 404.084, 237.240], ["M9", 458.084, 6.440], ["M9", 458.084, 11.840],
  ["M9", 458.084, 17.240], ["M9", 452.684, 6.440], ["M9", 452.684, 11.840], ["M9", 452.684, 17.240],
  ["M9", 447.284, 6.440], ["M9", 447.284, 11.840], ["M9", 447.284, 17.240], ["M9", 458.084, 50.440],
  ["M9", 458.084, 55.840], ["M9", 458.084, 61.240], ["M9", 452.684, 50.440], ["M9", 452.684, 55.840],
  ["M9", 452.684, 61.240], ["M9", 447.284, 50.440], ["M9", 447.284, 55.840], ["M9", 447.284, 61.240],
  ["M9", 458.084, 94.440], ["M9", 458.084, 99.840], ["M9", 458.084, 105.240], ["M9", 452.684, 94.440],
  ["M9", 452.684, 99.840], ["M9", 452.684, 105.240], ["M9", 447.284, 94.440], ["M9", 447.284, 99.840],
  ["M9", 447.284, 105.240], ["M9", 458.084, 138.440], ["M9", 458.084, 143.840], ["M9", 458.084, 149.240],
  ["M9", 452.684, 138.440], ["M9", 452.684, 143.840], ["M9", 452.684, 149.240], ["M9", 447.284, 138.440],
  ["M9", 447.284, 143.840], ["M9", 447.284, 149.240], ["M9", 458.084, 182.440], ["M9", 458.084, 187.840],
  ["M9", 458.084, 193.240], ["M9", 452.684, 182.440], ["M9", 452.684, 187.840], ["M9", 452.684, 193.240],
  ["M9", 447.284, 182.440], ["M9", 447.284, 187.840], ["M9", 447.284, 193.240], ["M9", 458.084, 226.440],
  ["M9", 458.084, 231.840], ["M9", 458.084, 237.240], ["M9", 452.684, 226.440], ["M9", 452.684, 231.840],
  ["M9", 452.684, 237.240], ["M9", 447.284, 226.440], ["M9", 447.284, 231.840], ["M9", 447.284, 237.240],
  ["M9", 501.284, 6.440], ["M9", 501.284, 11.840], ["M9", 501.284, 17.240], ["M9", 495.884, 6.440],
  ["M9", 495.884, 11.840], ["M9", 495.884, 17.240], ["M9", 490.484, 6.440], ["M9", 490.484, 11.840],
  ["M9", 490.484, 17.240], ["M9", 501.284, 50.440], ["M9", 501.284, 55.840], ["M9", 501.284, 61.240],
  ["M9", 495.884, 50.440], ["M9", 495.884, 55.840], ["M9", 495.884, 61.240], ["M9", 490.484, 50.440],
  ["M9", 490.484, 55.840], ["M9", 490.484, 61.240], ["M9", 501.284, 94.440], ["M9", 501.284, 99.840],
  ["M9", 501.284, 105.240], ["M9", 495.884, 94.440], ["M9", 495.884, 99.840], ["M9", 495.884, 105.240],
  ["M9", 490.484, 94.440], ["M9", 490.484, 99.840], ["M9", 490.484, 105.240], ["M9", 501.284, 138.440],
  ["M9", 501.284, 143.840], ["M9", 501.284, 149.240], ["M9", 495.884, 138.440], ["M9", 495.884, 143.840],
  ["M9", 495.884, 149.240], ["M9", 490.484, 138.440], ["M9", 490.484, 143.840], ["M9", 490.484, 149.240],
  ["M9", 501.284, 182.440], ["M9", 501.284, 187.840], ["M9", 501.284, 193.240], ["M9", 495.884, 182.440],
  ["M9", 495.884, 187.840], ["M9", 495.884, 193.240], ["M9", 490.484, 182.440], ["M9", 490.484, 187.840],
  ["M9", 490.484, 193.240], ["M9", 501.284, 226.440], ["M9", 501.284, 231.840], ["M9", 501.284, 237.240],
  ["M9", 495.884, 226.440], ["M9", 495.884, 231.840], ["M9", 495.884, 237.240], ["M9", 490.484, 226.440],
  ["M9", 490.484, 231.840], ["M9", 490.484, 237.240], ["M9", 549.884, 6.440], ["M9", 549.884, 11.840],
  ["M9", 549.884, 17.240], ["M9", 544.484, 6.440], ["M9", 544.484, 11.840], ["M9", 544.484, 17.240],
  ["M9", 539.084, 6.440], ["M9", 539.084, 11.840], ["M9", 539.084, 17.240], ["M9", 549.884, 50.440],
  ["M9", 549.884, 55.840], ["M9", 549.884, 61.240], ["M9", 544.484, 50.440], ["M9", 544.484, 55.840],
  ["M9", 544.484, 61.240], ["M9", 539.084, 50.440], ["M9", 539.084, 55.840], ["M9", 539.084, 61.240],
  ["M9", 549.884, 94.440], ["M9", 549.884, 99.840], ["M9", 549.884, 105.240], ["M9", 544.484, 94.440],
  ["M9", 544.484, 99.840], ["M9", 544.484, 105.240], ["M9", 539.084, 94.440], ["M9", 539.084, 99.840],
  ["M9", 539.084, 105.240], ["M9", 549.884, 138.440], ["M9", 549.884, 143.840], ["M9", 549.884, 149.240],
  ["M9", 544.484, 138.440], ["M9", 544.484, 143.840], ["M9", 544.484, 149.240], ["M9", 539.084, 138.440],
  ["M9", 539.084, 143.840], ["M9", 539.084, 149.240], ["M9", 549.884, 182.440], ["M9", 549.884, 187.840],
  ["M9", 549.884, 193.240], ["M9", 544.484, 182.440], ["M9", 544.484, 187.840], ["M9", 544.484, 193.240],
  ["M9", 539.084, 182.440], ["M9", 539.084, 187.840], ["M9", 539.084, 193.240], ["M9", 549.884, 226.440],
  ["M9", 549.884, 231.840], ["M9", 549.884, 237.240], ["M9", 544.484, 226.440], ["M9", 544.484, 231.840],
  ["M9", 544.484, 237.240], ["M9", 539.084, 226.440], ["M9", 539.084, 231.840], ["M9", 539.084, 237.240],
  ["M9", 593.084, 6.440], ["M9", 593.084, 11.840], ["M9", 593.084, 17.240], ["M9", 587.684, 6.440],
  ["M9", 587.684, 11.840], ["M9", 587.684, 17.240], ["M9", 582.284, 6.440], ["M9", 582.284, 11.840],
  ["M9", 582.284, 17.240], ["M9", 593.084, 50.440], ["M9", 593.084, 55.840], ["M9", 593.084, 61.240],
  ["M9", 587.684, 50.440], ["M9", 587.684, 55.840], ["M9", 587.684, 61.240], ["M9", 582.284, 50.440],
  ["M9", 582.284, 55.840], ["M9", 582.284, 61.240], ["M9", 593.084, 94.440], ["M9", 593.084, 99.840],
  ["M9", 593.084, 105.240], ["M9", 587.684, 94.440], ["M9", 587.684, 99.840], ["M9", 587.684, 105.240],
  ["M9", 582.284, 94.440], ["M9", 582.284, 99.840], ["M9", 582.284, 105.240], ["M9", 593.084, 138.440],
  ["M9", 593.084, 143.840], ["M9", 593.084, 149.240], ["M9", 587.684, 138.440], ["M9", 587.684, 143.840],
  ["M9", 587.684, 149.240], ["M9", 582.284, 138.440], ["M9", 582.284, 143.840], ["M9", 582.284, 149.240],
  ["M9", 593.084, 182.440], ["M9", 593.084, 187.840], ["M9", 593.084, 193.240], ["M9", 587.684, 182.440],
  ["M9", 587.684, 187.840], ["M9", 587.684, 193.240], ["M9", 582.284, 182.440], ["M9", 582.284, 187.840],
  ["M9", 582.284, 193.240], ["M9", 593.084, 226.440], ["M9", 593.084, 231.840], ["M9", 593.084, 237.240],
  ["M9", 587.684, 226.440], ["M9", 587.684, 231.840], ["M9", 587.684, 237.240], ["M9", 582.284, 226.440],
  ["M9", 582.284, 231.840], ["M9", 582.284, 237.240], ["M9", 636.284, 6.440], ["M9", 636.284, 11.840],
  ["M9", 636.284, 17.240], ["M9", 630.884, 6.440], ["M9", 630.884, 11.840], ["M9", 630.884, 17.240],
  ["M9", 625.484, 6.440], ["M9", 625.484, 11.840], ["M9", 625.484, 17.240], ["M9", 636.284, 50.440],
  ["M9", 636.284, 55.840], ["M9", 636.284, 61.240], ["M9", 630.884, 50.440], ["M9", 630.884, 55.840],
  ["M9", 630.884, 61.240], ["M9", 625.484, 50.440], ["M9", 625.484, 55.840], ["M9", 625.484, 61.240],
  ["M9", 636.284, 94.440], ["M9", 636.284, 99.840], ["M9", 636.284, 105.240], ["M9", 630.884, 94.440],
  ["M9", 630.884, 99.840], ["M9", 630.884, 105.240], ["M9", 625.484, 94.440], ["M9", 625.484, 99.840],
  ["M9", 625.484, 105.240], ["M9", 636.284, 138.440], ["M9", 636.284, 143.840], ["M9", 636.284, 149.240],
  ["M9", 630.884, 138.440], ["M9", 630.884, 143.840], ["M9", 630.884, 149.240], ["M9", 625.484, 138.440],
  ["M9", 625.484, 143.840], ["M9", 625.484, 149.240], ["M9", 636.284, 182.440], ["M9", 636.284, 187.840],
  ["M9", 636.284, 193.240], ["M9", 630.884, 182.440], ["M9", 630.884, 187.840], ["M9", 630.884, 193.240],
  ["M9", 625.484, 182.440], ["M9", 625.484, 187.840], ["M9", 625.484, 193.240], ["M9", 636.284, 226.440],
  ["M9", 636.284, 231.840], ["M9", 636.284, 237.240], ["M9", 630.884, 226.440], ["M9", 630.884, 231.840],
  ["M9", 630.884, 237.240], ["M9", 625.484, 226.440], ["M9", 625.484, 231.840], ["M9", 625.484, 237.240]
]
sources.VSS = [
  ["M9", 39.584, 28.440], ["M9", 39.584, 33.840], ["M9", 39.584, 39.240], ["M9", 34.184, 28.440],
  ["M9", 34.184, 33.840], ["M9", 34.184, 39.240], ["M9", 28.784, 28.440], ["M9", 28.784, 33.840],
  ["M9", 28.784, 39.240], ["M9", 39.584, 72.440], ["M9", 39.584, 77.840], ["M9", 39.584, 83.240],
  ["M9", 34.184, 72.440], ["M9", 34.184, 77.840], ["M9", 34.184, 83.240], ["M9", 28.784, 72.440],
  ["M9", 28.784, 77.840], ["M9", 28.784, 83.240], ["M9", 39.584, 116.440], ["M9", 39.584, 121.840],
  ["M9", 39.584, 127.240], ["M9", 34.184, 116.440], ["M9", 34.184, 121.840], ["M9", 34.184, 127.240],
  ["M9", 28.784, 116.440], ["M9", 28.784, 121.840], ["M9", 28.784, 127.240], ["M9", 39.584, 160.440],
  ["M9", 39.584, 165.840], ["M9", 39.584, 171.240], ["M9", 34.184, 160.440], ["M9", 34.184, 165.840],
  ["M9", 34.184, 171.240], ["M9", 28.784, 160.440], ["M9", 28.784, 165.840], ["M9", 28.784, 171.240],
  ["M9", 39.584, 204.440], ["M9", 39.584, 209.840], ["M9", 39.584, 215.240], ["M9", 34.184, 204.440],
  ["M9", 34.184, 209.840], ["M9", 34.184, 215.240], ["M9", 28.784, 204.440], ["M9", 28.784, 209.840],
  ["M9", 28.784, 215.240], ["M9", 39.584, 248.440], ["M9", 39.584, 253.840], ["M9", 39.584, 259.240],
  ["M9", 34.184, 248.440], ["M9", 34.184, 253.840], ["M9", 34.184, 259.240], ["M9", 28.784, 248.440],
  ["M9", 28.784, 253.840], ["M9", 28.784, 259.240], ["M9", 82.784, 28.440], ["M9", 82.784, 33.840],
  ["M9", 82.784, 39.240], ["M9", 77.384, 28.440], ["M9", 77.384, 33.840], ["M9", 77.384, 39.240],
  ["M9", 71.984, 28.440], ["M9", 71.984, 33.840], ["M9", 71.984, 39.240], ["M9", 82.784, 72.440],
  ["M9", 82.784, 77.840], ["M9", 82.784, 83.240], ["M9", 77.384, 72.440], ["M9", 77.384, 77.840],
  ["M9", 77.384, 83.240], ["M9", 71.984, 72.440], ["M9", 71.984, 77.840], ["M9", 71.984, 83.240],
  ["M9", 82.784, 116.440], ["M9", 82.784, 121.840], ["M9", 82.784, 127.240], ["M9", 77.384, 116.440],
  ["M9", 77.384, 121.840], ["M9", 77.384, 127.240], ["M9", 71.984, 116.440], ["M9", 71.984, 121.840],
  ["M9", 71.984, 127.240], ["M9", 82.784, 160.440], ["M9", 82.784, 165.840], ["M9", 82.784, 171.240],
  ["M9", 77.384, 160.440], ["M9", 77.384, 165.840], ["M9", 77.384, 171.240], ["M9", 71.984, 160.440],
  ["M9", 71.984, 165.840], ["M9", 71.984, 171.240], ["M9", 82.784, 204.440], ["M9", 82.784, 209.840],
  ["M9", 82.784, 215.240], ["M9", 77.384, 204.440], ["M9", 77.384, 209.840], ["M9", 77.384, 215.240],
  ["M9", 71.984, 204.440], ["M9", 71.984, 209.840], ["M9", 71.984, 215.240], ["M9", 82.784, 248.440],
  ["M9", 82.784, 253.840], ["M9", 82.784, 259.240], ["M9", 77.384, 248.440], ["M9", 77.384, 253.840],
  ["M9", 77.384, 259.240], ["M9", 71.984, 248.440], ["M9", 71.984, 253.840], ["M9", 71.984, 259.240],
  ["M9", 131.384, 28.440], ["M9", 131.384, 33.840], ["M9", 131.384, 39.240], ["M9", 125.984, 28.440],
  ["M9", 125.984, 33.840], ["M9", 125.984, 39.240], ["M9", 120.584, 28.440], ["M9", 120.584, 33.840],
  ["M9", 120.584, 39.240], ["M9", 131.384, 72.440], ["M9", 131.384, 77.840], ["M9", 131.384, 83.240],
  ["M9", 125.984, 72.440], ["M9", 125.984, 77.840], ["M9", 125.984, 83.240], ["M9", 120.584, 72.440],
  ["M9", 120.584, 77.840], ["M9", 120.584, 83.240], ["M9", 131.384, 116.440], ["M9", 131.384, 121.840],
  ["M9", 131.384, 127.240], ["M9", 125.984, 116.440], ["M9", 125.984, 121.840], ["M9", 125.984, 127.240],
  ["M9", 120.584, 116.440], ["M9", 120.584, 121.840], ["M9", 120.584, 127.240], ["M9", 131.384, 160.440],
  ["M9", 131.384, 165.840], ["M9", 131.384, 171.240], ["M9", 125.984, 160.440], ["M9", 125.984, 165.840],
  ["M9", 125.984, 171.240], ["M9", 120.584, 160.440], ["M9", 120.584, 165.840], ["M9", 120.584, 171.240],
  ["M9", 131.384, 204.440], ["M9", 131.384, 209.840], ["M9", 131.384, 215.240], ["M9", 125.984, 204.440],
  ["M9", 125.984, 209.840], ["M9", 125.984, 215.240], ["M9", 120.584, 204.440], ["M9", 120.584, 209.840],
  ["M9", 120.584, 215.240], ["M9", 131.384, 248.440], ["M9", 131.384, 253.840], ["M9", 131.384, 259.240],
  ["M9", 125.984, 248.440], ["M9", 125.984, 253.840], ["M9", 125.984, 259.240], ["M9", 120.584, 248.440],
  ["M9", 120.584, 253.840], ["M9", 120.584, 259.240], ["M9", 174.584, 28.440], ["M9", 174.584, 33.840],
  ["M9", 174.584, 39.240], ["M9", 169.184, 28.440], ["M9", 169.184, 33.840], ["M9", 169.184, 39.240],
  ["M9", 163.784, 28.440], ["M9", 163.784, 33.840], ["M9", 163.784, 39.240], ["M9", 174.584, 72.440],
  ["M9", 174.584, 77.840], ["M9", 174.584, 83.240], ["M9", 169.184, 72.440], ["M9", 169.184, 77.840],
  ["M9", 169.184, 83.240], ["M9", 163.784, 72.440], ["M9", 163.784, 77.840], ["M9", 163.784, 83.240],
  ["M9", 174.584, 116.440], ["M9", 174.584, 121.840], ["M9", 174.584, 127.240], ["M9", 169.184, 116.440],
  ["M9", 169.184, 121.840], ["M9", 169.184, 127.240], ["M9", 163.784, 116.440], ["M9", 163.784, 121.840],
  ["M9", 163.784, 127.240], ["M9", 174.584, 160.440], ["M9", 174.584, 165.840], ["M9", 174.584, 171.240],
  ["M9", 169.184, 160.440], ["M9", 169.184, 165.840], ["M9", 169.184, 171.240], ["M9", 163.784, 160.440],
  ["M9", 163.784, 165.840], ["M9", 163.784, 171.240], ["M9", 174.584, 204.440], ["M9", 174.584, 209.840],
  ["M9", 174.584, 215.240], ["M9", 169.184, 204.440], ["M9", 169.184, 209.840], ["M9", 169.184, 215.240],
  ["M9", 163.784, 204.440], ["M9", 163.784, 209.840], ["M9", 163.784, 215.240], ["M9", 174.584, 248.440],
  ["M9", 174.584, 253.840], ["M9", 174.584, 259.240], ["M9", 169.184, 248.440], ["M9", 169.184, 253.840],
  ["M9", 169.184, 259.240], ["M9", 163.784, 248.440], ["M9", 163.784, 253.840], ["M9", 163.784, 259.240],
  ["M9", 217.784, 28.440], ["M9", 217.784, 33.840], ["M9", 217.784, 39.240], ["M9", 212.384, 28.440],
  ["M9", 212.384, 33.840], ["M9", 212.384, 39.240], ["M9", 206.984, 28.440], ["M9", 206.984, 33.840],
  ["M9", 206.984, 39.240], ["M9", 217.784, 72.440], ["M9", 217.784, 77.840], ["M9", 217.784, 83.240],
  ["M9", 212.384, 72.440], ["M9", 212.384, 77.840], ["M9", 212.384, 83.240], ["M9", 206.984, 72.440],
  ["M9", 206.984, 77.840], ["M9", 206.984, 83.240], ["M9", 217.784, 116.440], ["M9", 217.784, 121.840],
  ["M9", 217.784, 127.240], ["M9", 212.384, 116.440], ["M9", 212.384, 121.840], ["M9", 212.384, 127.240],
  ["M9", 206.984, 116.440], ["M9", 206.984, 121.840], ["M9", 206.984, 127.240], ["M9", 217.784, 160.440],
  ["M9", 217.784, 165.840], ["M9", 217.784, 171.240], ["M9", 212.384, 160.440], ["M9", 212.384, 165.840],
  ["M9", 212.384, 171.240], ["M9", 206.984, 160.440], ["M9", 206.984, 165.840], ["M9", 206.984, 171.240],
  ["M9", 217.784, 204.440], ["M9", 217.784, 209.840], ["M9", 217.784, 215.240], ["M9", 212.384, 204.440],
  ["M9", 212.384, 209.840], ["M9", 212.384, 215.240], ["M9", 206.984, 204.440], ["M9", 206.984, 209.840],
  ["M9", 206.984, 215.240], ["M9", 217.784, 248.440], ["M9", 217.784, 253.840], ["M9", 217.784, 259.240],
  ["M9", 212.384, 248.440], ["M9", 212.384, 253.840], ["M9", 212.384, 259.240], ["M9", 206.984, 248.440],
  ["M9", 206.984, 253.840], ["M9", 206.984, 259.240], ["M9", 260.984, 28.440], ["M9", 260.984, 33.840],
  ["M9", 260.984, 39.240], ["M9", 255.584, 28.440], ["M9", 255.584, 33.840], ["M9", 255.584, 39.240],
  ["M9", 250.184, 28.440], ["M9", 250.184, 33.840], ["M9", 250.184, 39.240], ["M9", 260.984, 72.440],
  ["M9", 260.984, 77.840], ["M9", 260.984, 83.240], ["M9", 255.584, 72.440], ["M9", 255.584, 77.840],
  ["M9", 255.584, 83.240], ["M9", 250.184, 72.440], ["M9", 250.184, 77.840], ["M9", 250.184, 83.240],
  ["M9", 260.984, 116.440], ["M9", 260.984, 121.840], ["M9", 260.984, 127.240], ["M9", 255.584, 116.440],
  ["M9", 255.584, 121.840], ["M9", 255.584, 127.240], ["M9", 250.184, 116.440], ["M9", 250.184, 121.840],
  ["M9", 250.184, 127.240], ["M9", 260.984, 160.440], ["M9", 260.984, 165.840], ["M9", 260.984, 171.240],
  ["M9", 255.584, 160.440], ["M9", 255.584, 165.840], ["M9", 255.584, 171.240], ["M9", 250.184, 160.440],
  ["M9", 250.184, 165.840], ["M9", 250.184, 171.240], ["M9", 260.984, 204.440], ["M9", 260.984, 209.840],
  ["M9", 260.984, 215.240], ["M9", 255.584, 204.440], ["M9", 255.584, 209.840], ["M9", 255.584, 215.240],
  ["M9", 250.184, 204.440], ["M9", 250.184, 209.840], ["M9", 250.184, 215.240], ["M9", 260.984, 248.440],
  ["M9", 260.984, 253.840], ["M9", 260.984, 259.240], ["M9", 255.584, 248.440], ["M9", 255.584, 253.840],
  ["M9", 255.584, 259.240], ["M9", 250.184, 248.440], ["M9", 250.184, 253.840], ["M9", 250.184, 259.240],
  ["M9", 304.184, 28.440], ["M9", 304.184, 33.840], ["M9", 304.184, 39.240], ["M9", 298.784, 28.440],
  ["M9", 298.784, 33.840], ["M9", 298.784, 39.240], ["M9", 293.384, 28.440], ["M9", 293.384, 33.840],
  ["M9", 293.384, 39.240], ["M9", 304.184, 72.440], ["M9", 304.184, 77.840], ["M9", 304.184, 83.240],
  ["M9", 298.784, 72.440], ["M9", 298.784, 77.840], ["M9", 298.784, 83.240], ["M9", 293.384, 72.440],
  ["M9", 293.384, 77.840], ["M9", 293.384, 83.240], ["M9", 304.184, 116.440], ["M9", 304.184, 121.840],
  ["M9", 304.184, 127.240], ["M9", 298.784, 116.440], ["M9", 298.784, 121.840], ["M9", 298.784, 127.240],
  ["M9", 293.384, 116.440], ["M9", 293.384, 121.840], ["M9", 293.384, 127.240], ["M9", 304.184, 160.440],
  ["M9", 304.184, 165.840], ["M9", 304.184, 171.240], ["M9", 298.784, 160.440], ["M9", 298.784, 165.840],
  ["M9", 298.784, 171.240], ["M9", 293.384, 160.440], ["M9", 293.384, 165.840], ["M9", 293.384, 171.240],
  ["M9", 304.184, 204.440], ["M9", 304.184, 209.840], ["M9", 304.184, 215.240], ["M9", 298.784, 204.440],
  ["M9", 298.784, 209.840], ["M9", 298.784, 215.240], ["M9", 293.384, 204.440], ["M9", 293.384, 209.840],
  ["M9", 293.384, 215.240], ["M9", 304.184, 248.440], ["M9", 304.184, 253.840], ["M9", 304.184, 259.240],
  ["M9", 298.784, 248.440], ["M9", 298.784, 253.840], ["M9", 298.784, 259.240], ["M9", 293.384, 248.440],
  ["M9", 293.384, 253.840], ["M9", 293.384, 259.240], ["M9", 347.384, 28.440], ["M9", 347.384, 33.840],
  ["M9", 347.384, 39.240], ["M9", 341.984, 28.440], ["M9", 341.984, 33.840], ["M9", 341.984, 39.240],
  ["M9", 336.584, 28.440], ["M9", 336.584, 33.840], ["M9", 336.584, 39.240], ["M9", 347.384, 72.440],
  ["M9", 347.384, 77.840], ["M9", 347.384, 83.240], ["M9", 341.984, 72.440], ["M9", 341.984, 77.840],
  ["M9", 341.984, 83.240], ["M9", 336.584, 72.440], ["M9", 336.584, 77.840], ["M9", 336.584, 83.240],
  ["M9", 347.384, 116.440], ["M9", 347.384, 121.840], ["M9", 347.384, 127.240], ["M9", 341.984, 116.440],
  ["M9", 341.984, 121.840], ["M9", 341.984, 127.240], ["M9", 336.584, 116.440], ["M9", 336.584, 121.840],
  ["M9", 336.584, 127.240], ["M9", 347.384, 160.440], ["M9", 347.384, 165.840], ["M9", 347.384, 171.240],
  ["M9", 341.984, 160.440], ["M9", 341.984, 165.840], ["M9", 341.984, 171.240], ["M9", 336.584, 160.440],
  ["M9", 336.584, 165.840], ["M9", 336.584, 171.240], ["M9", 347.384, 204.440], ["M9", 347.384, 209.840],
  ["M9", 347.384, 215.240], ["M9", 341.984, 204.440], ["M9", 341.984, 209.840], ["M9", 341.984, 215.240],
  ["M9", 336.584, 204.440], ["M9", 336.584, 209.840], ["M9", 336.584, 215.240], ["M9", 347.384, 248.440],
  ["M9", 347.384, 253.840], ["M9", 347.384, 259.240], ["M9", 341.984, 248.440], ["M9", 341.984, 253.840],
  ["M9", 341.984, 259.240], ["M9", 336.584, 248.440], ["M9", 336.584, 253.840], ["M9", 336.584, 259.240],
  ["M9", 390.584, 28.440], ["M9", 390.584, 33.840], ["M9", 390.584, 39.240], ["M9", 385.184, 28.440],
  ["M9", 385.184, 33.840], ["M9", 385.184, 39.240], ["M9", 390.584, 72.440], ["M9", 390.584, 77.840],
  ["M9", 390.584, 83.240], ["M9", 385.184, 72.440], ["M9", 385.184, 77.840], ["M9", 385.184, 83.240],
  ["M9", 390.584, 116.440], ["M9", 390.584, 121.840], ["M9", 390.584, 127.240], ["M9", 385.184, 116.440],
  ["M9", 385.184, 121.840], ["M9", 385.184, 127.240], ["M9", 390.584, 160.440], ["M9", 390.584, 165.840],
  ["M9", 390.584, 171.240], ["M9", 385.184, 160.440], ["M9", 385.184, 165.840], ["M9", 385.184, 171.240],
  ["M9", 390.584, 204.440], ["M9", 390.584, 209.840], ["M9", 390.584, 215.240], ["M9", 385.184, 204.440],
  ["M9", 385.184, 209.840], ["M9", 385.184, 215.240], ["M9", 390.584, 248.440], ["M9", 390.584, 253.840],
  ["M9", 390.584, 259.240], ["M9", 385.184, 248.440], ["M9", 385.184, 253.840], ["M9", 385.184, 259.240],
  ["M9", 439.184, 28.440], ["M9", 439.184, 33.840], ["M9", 439.184, 39.240], ["M9", 433.784, 28.440],
  ["M9", 433.784, 33.840], ["M9", 433.784, 39.240], ["M9", 428.384, 28.440], ["M9", 428.384, 33.840],
  ["M9", 428.384, 39.240], ["M9", 439.184, 72.440], ["M9", 439.184, 77.840], ["M9", 439.184, 83.240],
  ["M9", 433.784, 72.440], ["M9", 433.784, 77.840], ["M9", 433.784, 83.240], ["M9", 428.384, 72.440],
  ["M9", 428.384, 77.840], ["M9", 428.384, 83.240], ["M9", 439.184, 116.440], ["M9", 439.184, 121.840],
  ["M9", 439.184, 127.240], ["M9", 433.784, 116.440], ["M9", 433.784, 121.840], ["M9", 433.784, 127.240],
  ["M9", 428.384, 116.440], ["M9", 428.384, 121.840], ["M9", 428.384, 127.240], ["M9", 439.184, 160.440],
  ["M9", 439.184, 165.840], ["M9", 439.184, 171.240], ["M9", 433.784, 160.440], ["M9", 433.784, 165.840],
  ["M9", 433.784, 171.240], ["M9", 428.384, 160.440], ["M9", 428.384, 165.840], ["M9", 428.384, 171.240],
  ["M9", 439.184, 204.440], ["M9", 439.184, 209.840], ["M9", 439.184, 215.240], ["M9", 433.784, 204.440],
  ["M9", 433.784, 209.840], ["M9", 433.784, 215.240], ["M9", 428.384, 204.440], ["M9", 428.384, 209.840],
  ["M9", 428.384, 215.240], ["M9", 439.184, 248.440], ["M9", 439.184, 253.840], ["M9", 439.184, 259.240],
  ["M9", 433.784, 248.440], ["M9", 433.784, 253.840], ["M9", 433.784, 259.240], ["M9", 428.384, 248.440],
  ["M9", 428.384, 253.840], ["M9", 428.384, 259.240], ["M9", 482.384, 28.440], ["M9", 482.384, 33.840],
  ["M9", 482.384, 39.240], ["M9", 476.984, 28.440], ["M9", 476.984, 33.840], ["M9", 476.984, 39.240],
  ["M9", 471.584, 28.440], ["M9", 471.584, 33.840], ["M9", 471.584, 39.240], ["M9", 482.384, 72.440],
  ["M9", 482.384, 77.840], ["M9", 482.384, 83.240], ["M9", 476.984, 72.440], ["M9", 476.984, 77.840],
  ["M9", 476.984, 83.240], ["M9", 471.584, 72.440], ["M9", 471.584, 77.840], ["M9", 471.584, 83.240],
  ["M9", 482.384, 116.440], ["M9", 482.384, 121.840], ["M9", 482.384, 127.240], ["M9", 476.984, 116.440],
  ["M9", 476.984, 121.840], ["M9", 476.984, 127.240], ["M9", 471.584, 116.440], ["M9", 471.584, 121.840],
  ["M9", 471.584, 127.240], ["M9", 482.384, 160.440], ["M9", 482.384, 165.840], ["M9", 482.384, 171.240],
  ["M9", 476.984, 160.440], ["M9", 476.984, 165.840], ["M9", 476.984, 171.240], ["M9", 471.584, 160.440],
  ["M9", 471.584, 165.840], ["M9", 471.584, 171.240], ["M9", 482.384, 204.440], ["M9", 482.384, 209.840],
  ["M9", 482.384, 215.240], ["M9", 476.984, 204.440], ["M9", 476.984, 209.840], ["M9", 476.984, 215.240],
  ["M9", 471.584, 204.440], ["M9", 471.584, 209.840], ["M9", 471.584, 215.240], ["M9", 482.384, 248.440],
  ["M9", 482.384, 253.840], ["M9", 482.384, 259.240], ["M9", 476.984, 248.440], ["M9", 476.984, 253.840],
  ["M9", 476.984, 259.240], ["M9", 471.584, 248.440], ["M9", 471.584, 253.840], ["M9", 471.584, 259.240],
  ["M9", 525.584, 28.440], ["M9", 525.584, 33.840], ["M9", 525.584, 39.240], ["M9", 520.184, 28.440],
  ["M9", 520.184, 33.840], ["M9", 520.184, 39.240], ["M9", 514.784, 28.440], ["M9", 514.784, 33.840],
  ["M9", 514.784, 39.240], ["M9", 525.584, 72.440], ["M9", 525.584, 77.840], ["M9", 525.584, 83.240],
  ["M9", 520.184, 72.440], ["M9", 520.184, 77.840], ["M9", 520.184, 83.240], ["M9", 514.784, 72.440],
  ["M9", 514.784, 77.840], ["M9", 514.784, 83.240], ["M9", 525.584, 116.440], ["M9", 525.584, 121.840],
  ["M9", 525.584, 127.240], ["M9", 520.184, 116.440], ["M9", 520.184, 121.840], ["M9", 520.184, 127.240],
  ["M9", 514.784, 116.440], ["M9", 514.784, 121.840], ["M9", 514.784, 127.240], ["M9", 525.584, 160.440],
  ["M9", 525.584, 165.840], ["M9", 525.584, 171.240], ["M9", 520.184, 160.440], ["M9", 520.184, 165.840],
  ["M9", 520.184, 171.240], ["M9", 514.784, 160.440], ["M9", 514.784, 165.840], ["M9", 514.784, 171.240],
  ["M9", 525.584, 204.440], ["M9", 525.584, 209.840], ["M9", 525.584, 215.240], ["M9", 520.184, 204.440],
  ["M9", 520.184, 209.840], ["M9", 520.184, 215.240], ["M9", 514.784, 204.440], ["M9", 514.784, 209.840],
  ["M9", 514.784, 215.240], ["M9", 525.584, 248.440], ["M9", 525.584, 253.840], ["M9", 525.584, 259.240],
  ["M9", 520.184, 248.440], ["M9", 520.184, 253.840], ["M9", 520.184, 259.240], ["M9", 514.784, 248.440],
  ["M9", 514.784, 253.840], ["M9", 514.784, 259.240], ["M9", 568.784, 28.440], ["M9", 568.784, 33.840],
  ["M9", 568.784, 39.240], ["M9", 563.384, 28.440], ["M9", 563.384, 33.840], ["M9", 563.384, 39.240],
  ["M9", 557.984, 28.440], ["M9", 557.984, 33.840], ["M9", 557.984, 39.240], ["M9", 568.784, 72.440],
  ["M9", 568.784, 77.840], ["M9", 568.784, 83.240], ["M9", 563.384, 72.440], ["M9", 563.384, 77.840],
  ["M9", 563.384, 83.240], ["M9", 557.984, 72.440], ["M9", 557.984, 77.840], ["M9", 557.984, 83.240],
  ["M9", 568.784, 116.440], ["M9", 568.784, 121.840], ["M9", 568.784, 127.240], ["M9", 563.384, 116.440],
  ["M9", 563.384, 121.840], ["M9", 563.384, 127.240], ["M9", 557.984, 116.440], ["M9", 557.984, 121.840],
  ["M9", 557.984, 127.240], ["M9", 568.784, 160.440], ["M9", 568.784, 165.840], ["M9", 568.784, 171.240],
  ["M9", 563.384, 160.440], ["M9", 563.384, 165.840], ["M9", 563.384, 171.240], ["M9", 557.984, 160.440],
  ["M9", 557.984, 165.840], ["M9", 557.984, 171.240], ["M9", 568.784, 204.440], ["M9", 568.784, 209.840],
  ["M9", 568.784, 215.240], ["M9", 563.384, 204.440], ["M9", 563.384, 209.840], ["M9", 563.384, 215.240],
  ["M9", 557.984, 204.440], ["M9", 557.984, 209.840], ["M9", 557.984, 215.240], ["M9", 568.784, 248.440],
  ["M9", 568.784, 253.840], ["M9", 568.784, 259.240], ["M9", 563.384, 248.440], ["M9", 563.384, 253.840],
  ["M9", 563.384, 259.240], ["M9", 557.984, 248.440], ["M9", 557.984, 253.840], ["M9", 557.984, 259.240],
  ["M9", 611.984, 28.440], ["M9", 611.984, 33.840], ["M9", 611.984, 39.240], ["M9", 606.584, 28.440],
  ["M9", 606.584, 33.840], ["M9", 606.584, 39.240], ["M9", 601.184, 28.440], ["M9", 601.184, 33.840],
  ["M9", 601.184, 39.240], ["M9", 611.984, 72.440], ["M9", 611.984, 77.840], ["M9", 611.984, 83.240],
  ["M9", 606.584, 72.440], ["M9", 606.584, 77.840], ["M9", 606.584, 83.240], ["M9", 601.184, 72.440],
  ["M9", 601.184, 77.840], ["M9", 601.184, 83.240], ["M9", 611.984, 116.440], ["M9", 611.984, 121.840],
  ["M9", 611.984, 127.240], ["M9", 606.584, 116.440], ["M9", 606.584, 121.840], ["M9", 606.584, 127.240],
  ["M9", 601.184, 116.440], ["M9", 601.184, 121.840], ["M9", 601.184, 127.240], ["M9", 611.984, 160.440],
  ["M9", 611.984, 165.840], ["M9", 611.984, 171.240], ["M9", 606.584, 160.440], ["M9", 606.584, 165.840],
  ["M9", 606.584, 171.240], ["M9", 601.184, 160.440], ["M9", 601.184, 165.840], ["M9", 601.184, 171.240],
  ["M9", 611.984, 204.440], ["M9", 611.984, 209.840], ["M9", 611.984, 215.240], ["M9", 606.584, 204.440],
  ["M9", 606.584, 209.840], ["M9", 606.584, 215.240], ["M9", 601.184, 204.440], ["M9", 601.184, 209.840],
  ["M9", 601.184, 215.240], ["M9", 611.984, 248.440], ["M9", 611.984, 253.840], ["M9", 611.984, 259.240],
  ["M9", 606.584, 248.440], ["M9", 606.584, 253.840], ["M9", 606.584, 259.240], ["M9", 601.184, 248.440],
  ["M9", 601.184, 253.840], ["M9", 601.184, 259.240], ["M9", 655.184, 28.440], ["M9", 655.184, 33.840],
  ["M9", 655.184, 39.240], ["M9", 649.784, 28.440], ["M9", 649.784, 33.840], ["M9", 649.784, 39.240],
  ["M9", 644.384, 28.440], ["M9", 644.384, 33.840], ["M9", 644.384, 39.240], ["M9", 655.184, 72.440],
  ["M9", 655.184, 77.840], ["M9", 655.184, 83.240], ["M9", 649.784, 72.440], ["M9", 649.784, 77.840],
  ["M9", 649.784, 83.240], ["M9", 644.384, 72.440], ["M9", 644.384, 77.840], ["M9", 644.384, 83.240],
  ["M9", 655.184, 116.440], ["M9", 655.184, 121.840], ["M9", 655.184, 127.240], ["M9", 649.784, 116.440],
  ["M9", 649.784, 121.840], ["M9", 649.784, 127.240], ["M9", 644.384, 116.440], ["M9", 644.384, 121.840],
  ["M9", 644.384, 127.240], ["M9", 655.184, 160.440], ["M9", 655.184, 165.840], ["M9", 655.184, 171.240],
  ["M9", 649.784, 160.440], ["M9", 649.784, 165.840], ["M9", 649.784, 171.240], ["M9", 644.384, 160.440],
  ["M9", 644.384, 165.840], ["M9", 644.384, 171.240], ["M9", 655.184, 204.440], ["M9", 655.184, 209.840],
  ["M9", 655.184, 215.240], ["M9", 649.784, 204.440], ["M9", 649.784, 209.840], ["M9", 649.784, 215.240],
  ["M9", 644.384, 204.440], ["M9", 644.384, 209.840], ["M9", 644.384, 215.240], ["M9", 655.184, 248.440],
  ["M9", 655.184, 253.840], ["M9", 655.184, 259.240], ["M9", 649.784, 248.440], ["M9", 649.784, 253.840],
  ["M9", 649.784, 259.240], ["M9", 644.384, 248.440], ["M9", 644.384, 253.840], ["M9", 644.384, 259.240]
]

[[inserted]]
hold = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*", "top_scan_in*", "top_scan_out*", "slice_scan_in*", "slice_scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops, stitches twelve chains through the top's own flops (eight on the RTL's scan ports, four on the ports top_scan_in and top_scan_out, which it adds) and wires each chain of each slice to added ports of its own (slice_scan_in and slice_scan_out); the RTL ties scan_out low and the slices' scan inputs low, and with scan_en at 0 a slice ignores its scan inputs"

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
reason = "each reset synchronizer asserts its two flops at once and releases them in two stages on its own clock; the flops behind it clear at the next edge of that clock, and the ring node answers every access that is open when it sees the core reset with error"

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
reason = "core-side acknowledge and reset state, level signals of the four-phase handshake; a core reset can cut the acknowledge short, so the ring side holds every open access as failed once it sees core_down, and answers it with error whatever it took in from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "the ring side holds the access from before it raises the request until it sees the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bus.response_status", "u_reg_bus.response_data"]
reason = "the core side holds the response while the acknowledge is high"

# The specification gives the scan ports a budget in shift only. In func they still reach the scan flops' test
# inputs, so they keep the 40% budget of the other fast ports, the ports that the layout adds included.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "top_scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "slice_scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10
