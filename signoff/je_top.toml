include = "signoff/je_top.limits.toml"
design = "designs/je_top.json"

# lite_clk is clk divided by two outside the block, with rising edges aligned
related_clocks = [["clk", "lite_clk"]]

[files]
synth = "build/je_top/synth/je_top.v"
def = "build/je_top/final.def"
gds = "build/je_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/je_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/je_top_shift.sdc"]

# the slice is hardened once and placed six times
[[macro]]
name = "je_slice"
lef = "build/je_slice/je_slice.lef"
gds = "build/je_slice/final.gds"
lib = { slow = "build/je_slice/je_slice_ss.lib", typical = "build/je_slice/je_slice_tt.lib", fast = "build/je_slice/je_slice_ff.lib" }

# kit memories with our own models, because the fakeregfile models have the wrong ports
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Bumps of each rail stand 40 um apart, each a 16 um pad centred on one of the
# rail's M9 straps, and feed it at three points along the pad. The points follow
# the die of the current floorplan (398.304 x 453.600 um) and move with it.
[power]
sources.VDD = [
    ["M9", 14.16, 12.00], ["M9", 14.16, 20.00], ["M9", 14.16, 28.00],
    ["M9", 14.16, 52.00], ["M9", 14.16, 60.00], ["M9", 14.16, 68.00],
    ["M9", 14.16, 92.00], ["M9", 14.16, 100.00], ["M9", 14.16, 108.00],
    ["M9", 14.16, 132.00], ["M9", 14.16, 140.00], ["M9", 14.16, 148.00],
    ["M9", 14.16, 172.00], ["M9", 14.16, 180.00], ["M9", 14.16, 188.00],
    ["M9", 14.16, 212.00], ["M9", 14.16, 220.00], ["M9", 14.16, 228.00],
    ["M9", 14.16, 252.00], ["M9", 14.16, 260.00], ["M9", 14.16, 268.00],
    ["M9", 14.16, 292.00], ["M9", 14.16, 300.00], ["M9", 14.16, 308.00],
    ["M9", 14.16, 332.00], ["M9", 14.16, 340.00], ["M9", 14.16, 348.00],
    ["M9", 14.16, 372.00], ["M9", 14.16, 380.00], ["M9", 14.16, 388.00],
    ["M9", 14.16, 412.00], ["M9", 14.16, 420.00], ["M9", 14.16, 428.00],
    ["M9", 54.16, 12.00], ["M9", 54.16, 20.00], ["M9", 54.16, 28.00],
    ["M9", 54.16, 52.00], ["M9", 54.16, 60.00], ["M9", 54.16, 68.00],
    ["M9", 54.16, 92.00], ["M9", 54.16, 100.00], ["M9", 54.16, 108.00],
    ["M9", 54.16, 132.00], ["M9", 54.16, 140.00], ["M9", 54.16, 148.00],
    ["M9", 54.16, 172.00], ["M9", 54.16, 180.00], ["M9", 54.16, 188.00],
    ["M9", 54.16, 212.00], ["M9", 54.16, 220.00], ["M9", 54.16, 228.00],
    ["M9", 54.16, 252.00], ["M9", 54.16, 260.00], ["M9", 54.16, 268.00],
    ["M9", 54.16, 292.00], ["M9", 54.16, 300.00], ["M9", 54.16, 308.00],
    ["M9", 54.16, 332.00], ["M9", 54.16, 340.00], ["M9", 54.16, 348.00],
    ["M9", 54.16, 372.00], ["M9", 54.16, 380.00], ["M9", 54.16, 388.00],
    ["M9", 54.16, 412.00], ["M9", 54.16, 420.00], ["M9", 54.16, 428.00],
    ["M9", 94.16, 12.00], ["M9", 94.16, 20.00], ["M9", 94.16, 28.00],
    ["M9", 94.16, 52.00], ["M9", 94.16, 60.00], ["M9", 94.16, 68.00],
    ["M9", 94.16, 92.00], ["M9", 94.16, 100.00], ["M9", 94.16, 108.00],
    ["M9", 94.16, 132.00], ["M9", 94.16, 140.00], ["M9", 94.16, 148.00],
    ["M9", 94.16, 172.00], ["M9", 94.16, 180.00], ["M9", 94.16, 188.00],
    ["M9", 94.16, 212.00], ["M9", 94.16, 220.00], ["M9", 94.16, 228.00],
    ["M9", 94.16, 252.00], ["M9", 94.16, 260.00], ["M9", 94.16, 268.00],
    ["M9", 94.16, 292.00], ["M9", 94.16, 300.00], ["M9", 94.16, 308.00],
    ["M9", 94.16, 332.00], ["M9", 94.16, 340.00], ["M9", 94.16, 348.00],
    ["M9", 94.16, 372.00], ["M9", 94.16, 380.00], ["M9", 94.16, 388.00],
    ["M9", 94.16, 412.00], ["M9", 94.16, 420.00], ["M9", 94.16, 428.00],
    ["M9", 134.16, 12.00], ["M9", 134.16, 20.00], ["M9", 134.16, 28.00],
    ["M9", 134.16, 52.00], ["M9", 134.16, 60.00], ["M9", 134.16, 68.00],
    ["M9", 134.16, 92.00], ["M9", 134.16, 100.00], ["M9", 134.16, 108.00],
    ["M9", 134.16, 132.00], ["M9", 134.16, 140.00], ["M9", 134.16, 148.00],
    ["M9", 134.16, 172.00], ["M9", 134.16, 180.00], ["M9", 134.16, 188.00],
    ["M9", 134.16, 212.00], ["M9", 134.16, 220.00], ["M9", 134.16, 228.00],
    ["M9", 134.16, 252.00], ["M9", 134.16, 260.00], ["M9", 134.16, 268.00],
    ["M9", 134.16, 292.00], ["M9", 134.16, 300.00], ["M9", 134.16, 308.00],
    ["M9", 134.16, 332.00], ["M9", 134.16, 340.00], ["M9", 134.16, 348.00],
    ["M9", 134.16, 372.00], ["M9", 134.16, 380.00], ["M9", 134.16, 388.00],
    ["M9", 134.16, 412.00], ["M9", 134.16, 420.00], ["M9", 134.16, 428.00],
    ["M9", 174.16, 12.00], ["M9", 174.16, 20.00], ["M9", 174.16, 28.00],
    ["M9", 174.16, 52.00], ["M9", 174.16, 60.00], ["M9", 174.16, 68.00],
    ["M9", 174.16, 92.00], ["M9", 174.16, 100.00], ["M9", 174.16, 108.00],
    ["M9", 174.16, 132.00], ["M9", 174.16, 140.00], ["M9", 174.16, 148.00],
    ["M9", 174.16, 172.00], ["M9", 174.16, 180.00], ["M9", 174.16, 188.00],
    ["M9", 174.16, 212.00], ["M9", 174.16, 220.00], ["M9", 174.16, 228.00],
    ["M9", 174.16, 252.00], ["M9", 174.16, 260.00], ["M9", 174.16, 268.00],
    ["M9", 174.16, 292.00], ["M9", 174.16, 300.00], ["M9", 174.16, 308.00],
    ["M9", 174.16, 332.00], ["M9", 174.16, 340.00], ["M9", 174.16, 348.00],
    ["M9", 174.16, 372.00], ["M9", 174.16, 380.00], ["M9", 174.16, 388.00],
    ["M9", 174.16, 412.00], ["M9", 174.16, 420.00], ["M9", 174.16, 428.00],
    ["M9", 214.16, 12.00], ["M9", 214.16, 20.00], ["M9", 214.16, 28.00],
    ["M9", 214.16, 52.00], ["M9", 214.16, 60.00], ["M9", 214.16, 68.00],
    ["M9", 214.16, 92.00], ["M9", 214.16, 100.00], ["M9", 214.16, 108.00],
    ["M9", 214.16, 132.00], ["M9", 214.16, 140.00], ["M9", 214.16, 148.00],
    ["M9", 214.16, 172.00], ["M9", 214.16, 180.00], ["M9", 214.16, 188.00],
    ["M9", 214.16, 212.00], ["M9", 214.16, 220.00], ["M9", 214.16, 228.00],
    ["M9", 214.16, 252.00], ["M9", 214.16, 260.00], ["M9", 214.16, 268.00],
    ["M9", 214.16, 292.00], ["M9", 214.16, 300.00], ["M9", 214.16, 308.00],
    ["M9", 214.16, 332.00], ["M9", 214.16, 340.00], ["M9", 214.16, 348.00],
    ["M9", 214.16, 372.00], ["M9", 214.16, 380.00], ["M9", 214.16, 388.00],
    ["M9", 214.16, 412.00], ["M9", 214.16, 420.00], ["M9", 214.16, 428.00],
    ["M9", 254.16, 12.00], ["M9", 254.16, 20.00], ["M9", 254.16, 28.00],
    ["M9", 254.16, 52.00], ["M9", 254.16, 60.00], ["M9", 254.16, 68.00],
    ["M9", 254.16, 92.00], ["M9", 254.16, 100.00], ["M9", 254.16, 108.00],
    ["M9", 254.16, 132.00], ["M9", 254.16, 140.00], ["M9", 254.16, 148.00],
    ["M9", 254.16, 172.00], ["M9", 254.16, 180.00], ["M9", 254.16, 188.00],
    ["M9", 254.16, 212.00], ["M9", 254.16, 220.00], ["M9", 254.16, 228.00],
    ["M9", 254.16, 252.00], ["M9", 254.16, 260.00], ["M9", 254.16, 268.00],
    ["M9", 254.16, 292.00], ["M9", 254.16, 300.00], ["M9", 254.16, 308.00],
    ["M9", 254.16, 332.00], ["M9", 254.16, 340.00], ["M9", 254.16, 348.00],
    ["M9", 254.16, 372.00], ["M9", 254.16, 380.00], ["M9", 254.16, 388.00],
    ["M9", 254.16, 412.00], ["M9", 254.16, 420.00], ["M9", 254.16, 428.00],
    ["M9", 294.16, 12.00], ["M9", 294.16, 20.00], ["M9", 294.16, 28.00],
    ["M9", 294.16, 52.00], ["M9", 294.16, 60.00], ["M9", 294.16, 68.00],
    ["M9", 294.16, 92.00], ["M9", 294.16, 100.00], ["M9", 294.16, 108.00],
    ["M9", 294.16, 132.00], ["M9", 294.16, 140.00], ["M9", 294.16, 148.00],
    ["M9", 294.16, 172.00], ["M9", 294.16, 180.00], ["M9", 294.16, 188.00],
    ["M9", 294.16, 212.00], ["M9", 294.16, 220.00], ["M9", 294.16, 228.00],
    ["M9", 294.16, 252.00], ["M9", 294.16, 260.00], ["M9", 294.16, 268.00],
    ["M9", 294.16, 292.00], ["M9", 294.16, 300.00], ["M9", 294.16, 308.00],
    ["M9", 294.16, 332.00], ["M9", 294.16, 340.00], ["M9", 294.16, 348.00],
    ["M9", 294.16, 372.00], ["M9", 294.16, 380.00], ["M9", 294.16, 388.00],
    ["M9", 294.16, 412.00], ["M9", 294.16, 420.00], ["M9", 294.16, 428.00],
    ["M9", 334.16, 12.00], ["M9", 334.16, 20.00], ["M9", 334.16, 28.00],
    ["M9", 334.16, 52.00], ["M9", 334.16, 60.00], ["M9", 334.16, 68.00],
    ["M9", 334.16, 92.00], ["M9", 334.16, 100.00], ["M9", 334.16, 108.00],
    ["M9", 334.16, 132.00], ["M9", 334.16, 140.00], ["M9", 334.16, 148.00],
    ["M9", 334.16, 172.00], ["M9", 334.16, 180.00], ["M9", 334.16, 188.00],
    ["M9", 334.16, 212.00], ["M9", 334.16, 220.00], ["M9", 334.16, 228.00],
    ["M9", 334.16, 252.00], ["M9", 334.16, 260.00], ["M9", 334.16, 268.00],
    ["M9", 334.16, 292.00], ["M9", 334.16, 300.00], ["M9", 334.16, 308.00],
    ["M9", 334.16, 332.00], ["M9", 334.16, 340.00], ["M9", 334.16, 348.00],
    ["M9", 334.16, 372.00], ["M9", 334.16, 380.00], ["M9", 334.16, 388.00],
    ["M9", 334.16, 412.00], ["M9", 334.16, 420.00], ["M9", 334.16, 428.00],
    ["M9", 374.16, 12.00], ["M9", 374.16, 20.00], ["M9", 374.16, 28.00],
    ["M9", 374.16, 52.00], ["M9", 374.16, 60.00], ["M9", 374.16, 68.00],
    ["M9", 374.16, 92.00], ["M9", 374.16, 100.00], ["M9", 374.16, 108.00],
    ["M9", 374.16, 132.00], ["M9", 374.16, 140.00], ["M9", 374.16, 148.00],
    ["M9", 374.16, 172.00], ["M9", 374.16, 180.00], ["M9", 374.16, 188.00],
    ["M9", 374.16, 212.00], ["M9", 374.16, 220.00], ["M9", 374.16, 228.00],
    ["M9", 374.16, 252.00], ["M9", 374.16, 260.00], ["M9", 374.16, 268.00],
    ["M9", 374.16, 292.00], ["M9", 374.16, 300.00], ["M9", 374.16, 308.00],
    ["M9", 374.16, 332.00], ["M9", 374.16, 340.00], ["M9", 374.16, 348.00],
    ["M9", 374.16, 372.00], ["M9", 374.16, 380.00], ["M9", 374.16, 388.00],
    ["M9", 374.16, 412.00], ["M9", 374.16, 420.00], ["M9", 374.16, 428.00],
]
sources.VSS = [
    ["M9", 24.16, 32.00], ["M9", 24.16, 40.00], ["M9", 24.16, 48.00],
    ["M9", 24.16, 72.00], ["M9", 24.16, 80.00], ["M9", 24.16, 88.00],
    ["M9", 24.16, 112.00], ["M9", 24.16, 120.00], ["M9", 24.16, 128.00],
    ["M9", 24.16, 152.00], ["M9", 24.16, 160.00], ["M9", 24.16, 168.00],
    ["M9", 24.16, 192.00], ["M9", 24.16, 200.00], ["M9", 24.16, 208.00],
    ["M9", 24.16, 232.00], ["M9", 24.16, 240.00], ["M9", 24.16, 248.00],
    ["M9", 24.16, 272.00], ["M9", 24.16, 280.00], ["M9", 24.16, 288.00],
    ["M9", 24.16, 312.00], ["M9", 24.16, 320.00], ["M9", 24.16, 328.00],
    ["M9", 24.16, 352.00], ["M9", 24.16, 360.00], ["M9", 24.16, 368.00],
    ["M9", 24.16, 392.00], ["M9", 24.16, 400.00], ["M9", 24.16, 408.00],
    ["M9", 24.16, 432.00], ["M9", 24.16, 440.00], ["M9", 24.16, 448.00],
    ["M9", 64.16, 32.00], ["M9", 64.16, 40.00], ["M9", 64.16, 48.00],
    ["M9", 64.16, 72.00], ["M9", 64.16, 80.00], ["M9", 64.16, 88.00],
    ["M9", 64.16, 112.00], ["M9", 64.16, 120.00], ["M9", 64.16, 128.00],
    ["M9", 64.16, 152.00], ["M9", 64.16, 160.00], ["M9", 64.16, 168.00],
    ["M9", 64.16, 192.00], ["M9", 64.16, 200.00], ["M9", 64.16, 208.00],
    ["M9", 64.16, 232.00], ["M9", 64.16, 240.00], ["M9", 64.16, 248.00],
    ["M9", 64.16, 272.00], ["M9", 64.16, 280.00], ["M9", 64.16, 288.00],
    ["M9", 64.16, 312.00], ["M9", 64.16, 320.00], ["M9", 64.16, 328.00],
    ["M9", 64.16, 352.00], ["M9", 64.16, 360.00], ["M9", 64.16, 368.00],
    ["M9", 64.16, 392.00], ["M9", 64.16, 400.00], ["M9", 64.16, 408.00],
    ["M9", 64.16, 432.00], ["M9", 64.16, 440.00], ["M9", 64.16, 448.00],
    ["M9", 104.16, 32.00], ["M9", 104.16, 40.00], ["M9", 104.16, 48.00],
    ["M9", 104.16, 72.00], ["M9", 104.16, 80.00], ["M9", 104.16, 88.00],
    ["M9", 104.16, 112.00], ["M9", 104.16, 120.00], ["M9", 104.16, 128.00],
    ["M9", 104.16, 152.00], ["M9", 104.16, 160.00], ["M9", 104.16, 168.00],
    ["M9", 104.16, 192.00], ["M9", 104.16, 200.00], ["M9", 104.16, 208.00],
    ["M9", 104.16, 232.00], ["M9", 104.16, 240.00], ["M9", 104.16, 248.00],
    ["M9", 104.16, 272.00], ["M9", 104.16, 280.00], ["M9", 104.16, 288.00],
    ["M9", 104.16, 312.00], ["M9", 104.16, 320.00], ["M9", 104.16, 328.00],
    ["M9", 104.16, 352.00], ["M9", 104.16, 360.00], ["M9", 104.16, 368.00],
    ["M9", 104.16, 392.00], ["M9", 104.16, 400.00], ["M9", 104.16, 408.00],
    ["M9", 104.16, 432.00], ["M9", 104.16, 440.00], ["M9", 104.16, 448.00],
    ["M9", 144.16, 32.00], ["M9", 144.16, 40.00], ["M9", 144.16, 48.00],
    ["M9", 144.16, 72.00], ["M9", 144.16, 80.00], ["M9", 144.16, 88.00],
    ["M9", 144.16, 112.00], ["M9", 144.16, 120.00], ["M9", 144.16, 128.00],
    ["M9", 144.16, 152.00], ["M9", 144.16, 160.00], ["M9", 144.16, 168.00],
    ["M9", 144.16, 192.00], ["M9", 144.16, 200.00], ["M9", 144.16, 208.00],
    ["M9", 144.16, 232.00], ["M9", 144.16, 240.00], ["M9", 144.16, 248.00],
    ["M9", 144.16, 272.00], ["M9", 144.16, 280.00], ["M9", 144.16, 288.00],
    ["M9", 144.16, 312.00], ["M9", 144.16, 320.00], ["M9", 144.16, 328.00],
    ["M9", 144.16, 352.00], ["M9", 144.16, 360.00], ["M9", 144.16, 368.00],
    ["M9", 144.16, 392.00], ["M9", 144.16, 400.00], ["M9", 144.16, 408.00],
    ["M9", 144.16, 432.00], ["M9", 144.16, 440.00], ["M9", 144.16, 448.00],
    ["M9", 184.16, 32.00], ["M9", 184.16, 40.00], ["M9", 184.16, 48.00],
    ["M9", 184.16, 72.00], ["M9", 184.16, 80.00], ["M9", 184.16, 88.00],
    ["M9", 184.16, 112.00], ["M9", 184.16, 120.00], ["M9", 184.16, 128.00],
    ["M9", 184.16, 152.00], ["M9", 184.16, 160.00], ["M9", 184.16, 168.00],
    ["M9", 184.16, 192.00], ["M9", 184.16, 200.00], ["M9", 184.16, 208.00],
    ["M9", 184.16, 232.00], ["M9", 184.16, 240.00], ["M9", 184.16, 248.00],
    ["M9", 184.16, 272.00], ["M9", 184.16, 280.00], ["M9", 184.16, 288.00],
    ["M9", 184.16, 312.00], ["M9", 184.16, 320.00], ["M9", 184.16, 328.00],
    ["M9", 184.16, 352.00], ["M9", 184.16, 360.00], ["M9", 184.16, 368.00],
    ["M9", 184.16, 392.00], ["M9", 184.16, 400.00], ["M9", 184.16, 408.00],
    ["M9", 184.16, 432.00], ["M9", 184.16, 440.00], ["M9", 184.16, 448.00],
    ["M9", 224.16, 32.00], ["M9", 224.16, 40.00], ["M9", 224.16, 48.00],
    ["M9", 224.16, 72.00], ["M9", 224.16, 80.00], ["M9", 224.16, 88.00],
    ["M9", 224.16, 112.00], ["M9", 224.16, 120.00], ["M9", 224.16, 128.00],
    ["M9", 224.16, 152.00], ["M9", 224.16, 160.00], ["M9", 224.16, 168.00],
    ["M9", 224.16, 192.00], ["M9", 224.16, 200.00], ["M9", 224.16, 208.00],
    ["M9", 224.16, 232.00], ["M9", 224.16, 240.00], ["M9", 224.16, 248.00],
    ["M9", 224.16, 272.00], ["M9", 224.16, 280.00], ["M9", 224.16, 288.00],
    ["M9", 224.16, 312.00], ["M9", 224.16, 320.00], ["M9", 224.16, 328.00],
    ["M9", 224.16, 352.00], ["M9", 224.16, 360.00], ["M9", 224.16, 368.00],
    ["M9", 224.16, 392.00], ["M9", 224.16, 400.00], ["M9", 224.16, 408.00],
    ["M9", 224.16, 432.00], ["M9", 224.16, 440.00], ["M9", 224.16, 448.00],
    ["M9", 264.16, 32.00], ["M9", 264.16, 40.00], ["M9", 264.16, 48.00],
    ["M9", 264.16, 72.00], ["M9", 264.16, 80.00], ["M9", 264.16, 88.00],
    ["M9", 264.16, 112.00], ["M9", 264.16, 120.00], ["M9", 264.16, 128.00],
    ["M9", 264.16, 152.00], ["M9", 264.16, 160.00], ["M9", 264.16, 168.00],
    ["M9", 264.16, 192.00], ["M9", 264.16, 200.00], ["M9", 264.16, 208.00],
    ["M9", 264.16, 232.00], ["M9", 264.16, 240.00], ["M9", 264.16, 248.00],
    ["M9", 264.16, 272.00], ["M9", 264.16, 280.00], ["M9", 264.16, 288.00],
    ["M9", 264.16, 312.00], ["M9", 264.16, 320.00], ["M9", 264.16, 328.00],
    ["M9", 264.16, 352.00], ["M9", 264.16, 360.00], ["M9", 264.16, 368.00],
    ["M9", 264.16, 392.00], ["M9", 264.16, 400.00], ["M9", 264.16, 408.00],
    ["M9", 264.16, 432.00], ["M9", 264.16, 440.00], ["M9", 264.16, 448.00],
    ["M9", 304.16, 32.00], ["M9", 304.16, 40.00], ["M9", 304.16, 48.00],
    ["M9", 304.16, 72.00], ["M9", 304.16, 80.00], ["M9", 304.16, 88.00],
    ["M9", 304.16, 112.00], ["M9", 304.16, 120.00], ["M9", 304.16, 128.00],
    ["M9", 304.16, 152.00], ["M9", 304.16, 160.00], ["M9", 304.16, 168.00],
    ["M9", 304.16, 192.00], ["M9", 304.16, 200.00], ["M9", 304.16, 208.00],
    ["M9", 304.16, 232.00], ["M9", 304.16, 240.00], ["M9", 304.16, 248.00],
    ["M9", 304.16, 272.00], ["M9", 304.16, 280.00], ["M9", 304.16, 288.00],
    ["M9", 304.16, 312.00], ["M9", 304.16, 320.00], ["M9", 304.16, 328.00],
    ["M9", 304.16, 352.00], ["M9", 304.16, 360.00], ["M9", 304.16, 368.00],
    ["M9", 304.16, 392.00], ["M9", 304.16, 400.00], ["M9", 304.16, 408.00],
    ["M9", 304.16, 432.00], ["M9", 304.16, 440.00], ["M9", 304.16, 448.00],
    ["M9", 344.16, 32.00], ["M9", 344.16, 40.00], ["M9", 344.16, 48.00],
    ["M9", 344.16, 72.00], ["M9", 344.16, 80.00], ["M9", 344.16, 88.00],
    ["M9", 344.16, 112.00], ["M9", 344.16, 120.00], ["M9", 344.16, 128.00],
    ["M9", 344.16, 152.00], ["M9", 344.16, 160.00], ["M9", 344.16, 168.00],
    ["M9", 344.16, 192.00], ["M9", 344.16, 200.00], ["M9", 344.16, 208.00],
    ["M9", 344.16, 232.00], ["M9", 344.16, 240.00], ["M9", 344.16, 248.00],
    ["M9", 344.16, 272.00], ["M9", 344.16, 280.00], ["M9", 344.16, 288.00],
    ["M9", 344.16, 312.00], ["M9", 344.16, 320.00], ["M9", 344.16, 328.00],
    ["M9", 344.16, 352.00], ["M9", 344.16, 360.00], ["M9", 344.16, 368.00],
    ["M9", 344.16, 392.00], ["M9", 344.16, 400.00], ["M9", 344.16, 408.00],
    ["M9", 344.16, 432.00], ["M9", 344.16, 440.00], ["M9", 344.16, 448.00],
    ["M9", 384.16, 32.00], ["M9", 384.16, 40.00], ["M9", 384.16, 48.00],
    ["M9", 384.16, 72.00], ["M9", 384.16, 80.00], ["M9", 384.16, 88.00],
    ["M9", 384.16, 112.00], ["M9", 384.16, 120.00], ["M9", 384.16, 128.00],
    ["M9", 384.16, 152.00], ["M9", 384.16, 160.00], ["M9", 384.16, 168.00],
    ["M9", 384.16, 192.00], ["M9", 384.16, 200.00], ["M9", 384.16, 208.00],
    ["M9", 384.16, 232.00], ["M9", 384.16, 240.00], ["M9", 384.16, 248.00],
    ["M9", 384.16, 272.00], ["M9", 384.16, 280.00], ["M9", 384.16, 288.00],
    ["M9", 384.16, 312.00], ["M9", 384.16, 320.00], ["M9", 384.16, 328.00],
    ["M9", 384.16, 352.00], ["M9", 384.16, 360.00], ["M9", 384.16, 368.00],
    ["M9", 384.16, 392.00], ["M9", 384.16, 400.00], ["M9", 384.16, 408.00],
    ["M9", 384.16, 432.00], ["M9", 384.16, 440.00], ["M9", 384.16, 448.00],
]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each taken by a two-stage synchronizer clocked in its own domain"

[[crossing]]
scheme = "reset"
from = ["rst_n", "lite_rst_n"]
modes = ["shift"]
reason = "the synchronizer stages stay out of the scan chains, so shift leaves them as in functional mode"
