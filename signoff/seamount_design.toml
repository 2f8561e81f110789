# What every configuration shares: the macros, scan, crossings and unread ports. Each
# configuration names its own design description, since the derivative's sets the lane count.

# SRAM macros; the kit ships empty stubs for the two fakeram7 memories
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops and stitched into eight chains after placement; the RTL leaves scan_in unread and ties scan_out low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
stages = 3
reason = "core reset pin, asynchronous to clk, reaches only its three-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
modes = ["func"]
stages = 3
reason = "host reset pin, asynchronous to host_clk, reaches only its three-flop synchronizer"

# snapshot handshake between host_clk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_host.request", "u_host.host_down"]
stages = 3
reason = "host request level and host reset state, each into a three-flop synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_snapshot.acknowledge", "u_cfg.clearing"]
stages = 2
reason = "core acknowledge level and core reset or clear state, each into a two-flop synchronizer on the host side"

[[crossing]]
scheme = "qualified"
from = ["u_host.spread"]
reason = "requested spread, held from before the request rises until it falls; the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_snapshot.g_slot*.level_pair"]
reason = "512-bit snapshot register, loaded before the acknowledge rises and held until the request falls; the host reads it only on the synchronized acknowledge"

# ports that no logic reads
[[allow]]
what = "unread_input"
names = ["upd_data[64]", "upd_data[65]", "upd_data[66]", "upd_data[67]", "upd_data[68]", "upd_data[69]", "upd_data[70]", "upd_data[71]", "upd_data[72]", "upd_data[73]", "upd_data[74]", "upd_data[75]", "upd_data[76]", "upd_data[77]", "upd_data[78]", "upd_data[79]", "upd_data[80]", "upd_data[81]", "upd_data[82]", "upd_data[83]", "upd_data[84]", "upd_data[85]", "upd_data[86]", "upd_data[87]", "upd_data[88]", "upd_data[89]", "upd_data[90]", "upd_data[91]", "upd_data[92]", "upd_data[93]", "upd_data[94]", "upd_data[95]", "upd_data[96]", "upd_data[97]", "upd_data[98]", "upd_data[99]"]
reason = "bits 99 to 64 of an update beat carry no field of any beat type, so the ingress never reads them"
