# Sign-off settings of the top that every revision shares: SRAM models, crossings, allowances,
# inserted scan and supply sources. Each revision's configuration includes this file and names
# its own modes, since revision C has constraints of its own.

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Register ring: the request and acknowledge of the four-phase handshake, and the core
# side's reset flag, each cross through a two-flop synchronizer (Interface, Register ring)
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge", "core_in_reset"]
reason = "handshake control bits of the ring node, each into a two-flop synchronizer"

# address, direction and data are held by the ring side while its request is high,
# and the core side samples them only after the synchronized request has risen
[[crossing]]
scheme = "qualified"
from = ["request_address", "request_write", "request_data"]
reason = "held while the request is high and captured after its synchronizer"

# read data is held by the core side while its acknowledge is high, and the ring
# side takes it only after the synchronized acknowledge has risen
[[crossing]]
scheme = "qualified"
from = ["read_data"]
reason = "held while the acknowledge is high and taken after its synchronizer"

# both resets are asserted asynchronously and leave reset through a synchronizer in their own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "reset ports, each into the two-flop synchronizer of its own domain (Implementation plan, Clocks and resets)"

# report bits that the queue does not keep
[[allow]]
what = "unread_input"
names = ["rpt_data[13]", "rpt_data[14]", "rpt_data[15]", "rpt_data[20]", "rpt_data[21]", "rpt_data[22]", "rpt_data[23]", "rpt_data[24]", "rpt_data[25]", "rpt_data[26]", "rpt_data[27]", "rpt_data[28]", "rpt_data[29]", "rpt_data[30]", "rpt_data[31]", "rpt_data[45]", "rpt_data[46]", "rpt_data[47]", "rpt_data[52]", "rpt_data[53]", "rpt_data[54]", "rpt_data[55]", "rpt_data[56]", "rpt_data[57]", "rpt_data[58]", "rpt_data[59]", "rpt_data[60]", "rpt_data[61]", "rpt_data[62]", "rpt_data[63]"]
reason = "reserved report bits 15:13 and 31:20 of each slot, which no logic reads (Interface, Reports)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into chains after placement, so the RTL ties the top's own scan outputs low"

# Supply feed points where the chip grid's vias land on the top's M7 straps.
# The chip's M8 straps are taken at a 21.6 um pitch for each net (twice the
# top's M7 pitch), from 10.8 um above the die edge, so each M7 strap is fed at
# eight rows. The M7 straps repeat every 10.8 um, VSS from 2.16 um and VDD from
# 2.80 um.
[power.sources]
VDD = [
    ["M7", 2.800, 10.800], ["M7", 13.600, 10.800], ["M7", 24.400, 10.800], ["M7", 35.200, 10.800], ["M7", 46.000, 10.800], ["M7", 56.800, 10.800], ["M7", 67.600, 10.800], ["M7", 78.400, 10.800],
    ["M7", 89.200, 10.800], ["M7", 100.000, 10.800], ["M7", 110.800, 10.800], ["M7", 121.600, 10.800], ["M7", 132.400, 10.800], ["M7", 143.200, 10.800], ["M7", 154.000, 10.800], ["M7", 164.800, 10.800],
    ["M7", 175.600, 10.800], ["M7", 186.400, 10.800], ["M7", 197.200, 10.800], ["M7", 208.000, 10.800], ["M7", 218.800, 10.800], ["M7", 229.600, 10.800], ["M7", 240.400, 10.800], ["M7", 251.200, 10.800],
    ["M7", 262.000, 10.800], ["M7", 272.800, 10.800], ["M7", 283.600, 10.800], ["M7", 294.400, 10.800], ["M7", 305.200, 10.800], ["M7", 316.000, 10.800], ["M7", 326.800, 10.800], ["M7", 337.600, 10.800],
    ["M7", 2.800, 32.400], ["M7", 13.600, 32.400], ["M7", 24.400, 32.400], ["M7", 35.200, 32.400], ["M7", 46.000, 32.400], ["M7", 56.800, 32.400], ["M7", 67.600, 32.400], ["M7", 78.400, 32.400],
    ["M7", 89.200, 32.400], ["M7", 100.000, 32.400], ["M7", 110.800, 32.400], ["M7", 121.600, 32.400], ["M7", 132.400, 32.400], ["M7", 143.200, 32.400], ["M7", 154.000, 32.400], ["M7", 164.800, 32.400],
    ["M7", 175.600, 32.400], ["M7", 186.400, 32.400], ["M7", 197.200, 32.400], ["M7", 208.000, 32.400], ["M7", 218.800, 32.400], ["M7", 229.600, 32.400], ["M7", 240.400, 32.400], ["M7", 251.200, 32.400],
    ["M7", 262.000, 32.400], ["M7", 272.800, 32.400], ["M7", 283.600, 32.400], ["M7", 294.400, 32.400], ["M7", 305.200, 32.400], ["M7", 316.000, 32.400], ["M7", 326.800, 32.400], ["M7", 337.600, 32.400],
    ["M7", 2.800, 54.000], ["M7", 13.600, 54.000], ["M7", 24.400, 54.000], ["M7", 35.200, 54.000], ["M7", 46.000, 54.000], ["M7", 56.800, 54.000], ["M7", 67.600, 54.000], ["M7", 78.400, 54.000],
    ["M7", 89.200, 54.000], ["M7", 100.000, 54.000], ["M7", 110.800, 54.000], ["M7", 121.600, 54.000], ["M7", 132.400, 54.000], ["M7", 143.200, 54.000], ["M7", 154.000, 54.000], ["M7", 164.800, 54.000],
    ["M7", 175.600, 54.000], ["M7", 186.400, 54.000], ["M7", 197.200, 54.000], ["M7", 208.000, 54.000], ["M7", 218.800, 54.000], ["M7", 229.600, 54.000], ["M7", 240.400, 54.000], ["M7", 251.200, 54.000],
    ["M7", 262.000, 54.000], ["M7", 272.800, 54.000], ["M7", 283.600, 54.000], ["M7", 294.400, 54.000], ["M7", 305.200, 54.000], ["M7", 316.000, 54.000], ["M7", 326.800, 54.000], ["M7", 337.600, 54.000],
    ["M7", 2.800, 75.600], ["M7", 13.600, 75.600], ["M7", 24.400, 75.600], ["M7", 35.200, 75.600], ["M7", 46.000, 75.600], ["M7", 56.800, 75.600], ["M7", 67.600, 75.600], ["M7", 78.400, 75.600],
    ["M7", 89.200, 75.600], ["M7", 100.000, 75.600], ["M7", 110.800, 75.600], ["M7", 121.600, 75.600], ["M7", 132.400, 75.600], ["M7", 143.200, 75.600], ["M7", 154.000, 75.600], ["M7", 164.800, 75.600],
    ["M7", 175.600, 75.600], ["M7", 186.400, 75.600], ["M7", 197.200, 75.600], ["M7", 208.000, 75.600], ["M7", 218.800, 75.600], ["M7", 229.600, 75.600], ["M7", 240.400, 75.600], ["M7", 251.200, 75.600],
    ["M7", 262.000, 75.600], ["M7", 272.800, 75.600], ["M7", 283.600, 75.600], ["M7", 294.400, 75.600], ["M7", 305.200, 75.600], ["M7", 316.000, 75.600], ["M7", 326.800, 75.600], ["M7", 337.600, 75.600],
    ["M7", 2.800, 97.200], ["M7", 13.600, 97.200], ["M7", 24.400, 97.200], ["M7", 35.200, 97.200], ["M7", 46.000, 97.200], ["M7", 56.800, 97.200], ["M7", 67.600, 97.200], ["M7", 78.400, 97.200],
    ["M7", 89.200, 97.200], ["M7", 100.000, 97.200], ["M7", 110.800, 97.200], ["M7", 121.600, 97.200], ["M7", 132.400, 97.200], ["M7", 143.200, 97.200], ["M7", 154.000, 97.200], ["M7", 164.800, 97.200],
    ["M7", 175.600, 97.200], ["M7", 186.400, 97.200], ["M7", 197.200, 97.200], ["M7", 208.000, 97.200], ["M7", 218.800, 97.200], ["M7", 229.600, 97.200], ["M7", 240.400, 97.200], ["M7", 251.200, 97.200],
    ["M7", 262.000, 97.200], ["M7", 272.800, 97.200], ["M7", 283.600, 97.200], ["M7", 294.400, 97.200], ["M7", 305.200, 97.200], ["M7", 316.000, 97.200], ["M7", 326.800, 97.200], ["M7", 337.600, 97.200],
    ["M7", 2.800, 118.800], ["M7", 13.600, 118.800], ["M7", 24.400, 118.800], ["M7", 35.200, 118.800], ["M7", 46.000, 118.800], ["M7", 56.800, 118.800], ["M7", 67.600, 118.800], ["M7", 78.400, 118.800],
    ["M7", 89.200, 118.800], ["M7", 100.000, 118.800], ["M7", 110.800, 118.800], ["M7", 121.600, 118.800], ["M7", 132.400, 118.800], ["M7", 143.200, 118.800], ["M7", 154.000, 118.800], ["M7", 164.800, 118.800],
    ["M7", 175.600, 118.800], ["M7", 186.400, 118.800], ["M7", 197.200, 118.800], ["M7", 208.000, 118.800], ["M7", 218.800, 118.800], ["M7", 229.600, 118.800], ["M7", 240.400, 118.800], ["M7", 251.200, 118.800],
    ["M7", 262.000, 118.800], ["M7", 272.800, 118.800], ["M7", 283.600, 118.800], ["M7", 294.400, 118.800], ["M7", 305.200, 118.800], ["M7", 316.000, 118.800], ["M7", 326.800, 118.800], ["M7", 337.600, 118.800],
    ["M7", 2.800, 140.400], ["M7", 13.600, 140.400], ["M7", 24.400, 140.400], ["M7", 35.200, 140.400], ["M7", 46.000, 140.400], ["M7", 56.800, 140.400], ["M7", 67.600, 140.400], ["M7", 78.400, 140.400],
    ["M7", 89.200, 140.400], ["M7", 100.000, 140.400], ["M7", 110.800, 140.400], ["M7", 121.600, 140.400], ["M7", 132.400, 140.400], ["M7", 143.200, 140.400], ["M7", 154.000, 140.400], ["M7", 164.800, 140.400],
    ["M7", 175.600, 140.400], ["M7", 186.400, 140.400], ["M7", 197.200, 140.400], ["M7", 208.000, 140.400], ["M7", 218.800, 140.400], ["M7", 229.600, 140.400], ["M7", 240.400, 140.400], ["M7", 251.200, 140.400],
    ["M7", 262.000, 140.400], ["M7", 272.800, 140.400], ["M7", 283.600, 140.400], ["M7", 294.400, 140.400], ["M7", 305.200, 140.400], ["M7", 316.000, 140.400], ["M7", 326.800, 140.400], ["M7", 337.600, 140.400],
    ["M7", 2.800, 162.000], ["M7", 13.600, 162.000], ["M7", 24.400, 162.000], ["M7", 35.200, 162.000], ["M7", 46.000, 162.000], ["M7", 56.800, 162.000], ["M7", 67.600, 162.000], ["M7", 78.400, 162.000],
    ["M7", 89.200, 162.000], ["M7", 100.000, 162.000], ["M7", 110.800, 162.000], ["M7", 121.600, 162.000], ["M7", 132.400, 162.000], ["M7", 143.200, 162.000], ["M7", 154.000, 162.000], ["M7", 164.800, 162.000],
    ["M7", 175.600, 162.000], ["M7", 186.400, 162.000], ["M7", 197.200, 162.000], ["M7", 208.000, 162.000], ["M7", 218.800, 162.000], ["M7", 229.600, 162.000], ["M7", 240.400, 162.000], ["M7", 251.200, 162.000],
    ["M7", 262.000, 162.000], ["M7", 272.800, 162.000], ["M7", 283.600, 162.000], ["M7", 294.400, 162.000], ["M7", 305.200, 162.000], ["M7", 316.000, 162.000], ["M7", 326.800, 162.000], ["M7", 337.600, 162.000],
]
VSS = [
    ["M7", 2.160, 10.800], ["M7", 12.960, 10.800], ["M7", 23.760, 10.800], ["M7", 34.560, 10.800], ["M7", 45.360, 10.800], ["M7", 56.160, 10.800], ["M7", 66.960, 10.800], ["M7", 77.760, 10.800],
    ["M7", 88.560, 10.800], ["M7", 99.360, 10.800], ["M7", 110.160, 10.800], ["M7", 120.960, 10.800], ["M7", 131.760, 10.800], ["M7", 142.560, 10.800], ["M7", 153.360, 10.800], ["M7", 164.160, 10.800],
    ["M7", 174.960, 10.800], ["M7", 185.760, 10.800], ["M7", 196.560, 10.800], ["M7", 207.360, 10.800], ["M7", 218.160, 10.800], ["M7", 228.960, 10.800], ["M7", 239.760, 10.800], ["M7", 250.560, 10.800],
    ["M7", 261.360, 10.800], ["M7", 272.160, 10.800], ["M7", 282.960, 10.800], ["M7", 293.760, 10.800], ["M7", 304.560, 10.800], ["M7", 315.360, 10.800], ["M7", 326.160, 10.800], ["M7", 336.960, 10.800],
    ["M7", 2.160, 32.400], ["M7", 12.960, 32.400], ["M7", 23.760, 32.400], ["M7", 34.560, 32.400], ["M7", 45.360, 32.400], ["M7", 56.160, 32.400], ["M7", 66.960, 32.400], ["M7", 77.760, 32.400],
    ["M7", 88.560, 32.400], ["M7", 99.360, 32.400], ["M7", 110.160, 32.400], ["M7", 120.960, 32.400], ["M7", 131.760, 32.400], ["M7", 142.560, 32.400], ["M7", 153.360, 32.400], ["M7", 164.160, 32.400],
    ["M7", 174.960, 32.400], ["M7", 185.760, 32.400], ["M7", 196.560, 32.400], ["M7", 207.360, 32.400], ["M7", 218.160, 32.400], ["M7", 228.960, 32.400], ["M7", 239.760, 32.400], ["M7", 250.560, 32.400],
    ["M7", 261.360, 32.400], ["M7", 272.160, 32.400], ["M7", 282.960, 32.400], ["M7", 293.760, 32.400], ["M7", 304.560, 32.400], ["M7", 315.360, 32.400], ["M7", 326.160, 32.400], ["M7", 336.960, 32.400],
    ["M7", 2.160, 54.000], ["M7", 12.960, 54.000], ["M7", 23.760, 54.000], ["M7", 34.560, 54.000], ["M7", 45.360, 54.000], ["M7", 56.160, 54.000], ["M7", 66.960, 54.000], ["M7", 77.760, 54.000],
    ["M7", 88.560, 54.000], ["M7", 99.360, 54.000], ["M7", 110.160, 54.000], ["M7", 120.960, 54.000], ["M7", 131.760, 54.000], ["M7", 142.560, 54.000], ["M7", 153.360, 54.000], ["M7", 164.160, 54.000],
    ["M7", 174.960, 54.000], ["M7", 185.760, 54.000], ["M7", 196.560, 54.000], ["M7", 207.360, 54.000], ["M7", 218.160, 54.000], ["M7", 228.960, 54.000], ["M7", 239.760, 54.000], ["M7", 250.560, 54.000],
    ["M7", 261.360, 54.000], ["M7", 272.160, 54.000], ["M7", 282.960, 54.000], ["M7", 293.760, 54.000], ["M7", 304.560, 54.000], ["M7", 315.360, 54.000], ["M7", 326.160, 54.000], ["M7", 336.960, 54.000],
    ["M7", 2.160, 75.600], ["M7", 12.960, 75.600], ["M7", 23.760, 75.600], ["M7", 34.560, 75.600], ["M7", 45.360, 75.600], ["M7", 56.160, 75.600], ["M7", 66.960, 75.600], ["M7", 77.760, 75.600],
    ["M7", 88.560, 75.600], ["M7", 99.360, 75.600], ["M7", 110.160, 75.600], ["M7", 120.960, 75.600], ["M7", 131.760, 75.600], ["M7", 142.560, 75.600], ["M7", 153.360, 75.600], ["M7", 164.160, 75.600],
    ["M7", 174.960, 75.600], ["M7", 185.760, 75.600], ["M7", 196.560, 75.600], ["M7", 207.360, 75.600], ["M7", 218.160, 75.600], ["M7", 228.960, 75.600], ["M7", 239.760, 75.600], ["M7", 250.560, 75.600],
    ["M7", 261.360, 75.600], ["M7", 272.160, 75.600], ["M7", 282.960, 75.600], ["M7", 293.760, 75.600], ["M7", 304.560, 75.600], ["M7", 315.360, 75.600], ["M7", 326.160, 75.600], ["M7", 336.960, 75.600],
    ["M7", 2.160, 97.200], ["M7", 12.960, 97.200], ["M7", 23.760, 97.200], ["M7", 34.560, 97.200], ["M7", 45.360, 97.200], ["M7", 56.160, 97.200], ["M7", 66.960, 97.200], ["M7", 77.760, 97.200],
    ["M7", 88.560, 97.200], ["M7", 99.360, 97.200], ["M7", 110.160, 97.200], ["M7", 120.960, 97.200], ["M7", 131.760, 97.200], ["M7", 142.560, 97.200], ["M7", 153.360, 97.200], ["M7", 164.160, 97.200],
    ["M7", 174.960, 97.200], ["M7", 185.760, 97.200], ["M7", 196.560, 97.200], ["M7", 207.360, 97.200], ["M7", 218.160, 97.200], ["M7", 228.960, 97.200], ["M7", 239.760, 97.200], ["M7", 250.560, 97.200],
    ["M7", 261.360, 97.200], ["M7", 272.160, 97.200], ["M7", 282.960, 97.200], ["M7", 293.760, 97.200], ["M7", 304.560, 97.200], ["M7", 315.360, 97.200], ["M7", 326.160, 97.200], ["M7", 336.960, 97.200],
    ["M7", 2.160, 118.800], ["M7", 12.960, 118.800], ["M7", 23.760, 118.800], ["M7", 34.560, 118.800], ["M7", 45.360, 118.800], ["M7", 56.160, 118.800], ["M7", 66.960, 118.800], ["M7", 77.760, 118.800],
    ["M7", 88.560, 118.800], ["M7", 99.360, 118.800], ["M7", 110.160, 118.800], ["M7", 120.960, 118.800], ["M7", 131.760, 118.800], ["M7", 142.560, 118.800], ["M7", 153.360, 118.800], ["M7", 164.160, 118.800],
    ["M7", 174.960, 118.800], ["M7", 185.760, 118.800], ["M7", 196.560, 118.800], ["M7", 207.360, 118.800], ["M7", 218.160, 118.800], ["M7", 228.960, 118.800], ["M7", 239.760, 118.800], ["M7", 250.560, 118.800],
    ["M7", 261.360, 118.800], ["M7", 272.160, 118.800], ["M7", 282.960, 118.800], ["M7", 293.760, 118.800], ["M7", 304.560, 118.800], ["M7", 315.360, 118.800], ["M7", 326.160, 118.800], ["M7", 336.960, 118.800],
    ["M7", 2.160, 140.400], ["M7", 12.960, 140.400], ["M7", 23.760, 140.400], ["M7", 34.560, 140.400], ["M7", 45.360, 140.400], ["M7", 56.160, 140.400], ["M7", 66.960, 140.400], ["M7", 77.760, 140.400],
    ["M7", 88.560, 140.400], ["M7", 99.360, 140.400], ["M7", 110.160, 140.400], ["M7", 120.960, 140.400], ["M7", 131.760, 140.400], ["M7", 142.560, 140.400], ["M7", 153.360, 140.400], ["M7", 164.160, 140.400],
    ["M7", 174.960, 140.400], ["M7", 185.760, 140.400], ["M7", 196.560, 140.400], ["M7", 207.360, 140.400], ["M7", 218.160, 140.400], ["M7", 228.960, 140.400], ["M7", 239.760, 140.400], ["M7", 250.560, 140.400],
    ["M7", 261.360, 140.400], ["M7", 272.160, 140.400], ["M7", 282.960, 140.400], ["M7", 293.760, 140.400], ["M7", 304.560, 140.400], ["M7", 315.360, 140.400], ["M7", 326.160, 140.400], ["M7", 336.960, 140.400],
    ["M7", 2.160, 162.000], ["M7", 12.960, 162.000], ["M7", 23.760, 162.000], ["M7", 34.560, 162.000], ["M7", 45.360, 162.000], ["M7", 56.160, 162.000], ["M7", 66.960, 162.000], ["M7", 77.760, 162.000],
    ["M7", 88.560, 162.000], ["M7", 99.360, 162.000], ["M7", 110.160, 162.000], ["M7", 120.960, 162.000], ["M7", 131.760, 162.000], ["M7", 142.560, 162.000], ["M7", 153.360, 162.000], ["M7", 164.160, 162.000],
    ["M7", 174.960, 162.000], ["M7", 185.760, 162.000], ["M7", 196.560, 162.000], ["M7", 207.360, 162.000], ["M7", 218.160, 162.000], ["M7", 228.960, 162.000], ["M7", 239.760, 162.000], ["M7", 250.560, 162.000],
    ["M7", 261.360, 162.000], ["M7", 272.160, 162.000], ["M7", 282.960, 162.000], ["M7", 293.760, 162.000], ["M7", 304.560, 162.000], ["M7", 315.360, 162.000], ["M7", 326.160, 162.000], ["M7", 336.960, 162.000],
]
