include = "signoff/coot_hzp.limits.toml"
design = "design.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[power]
workload = "test=workload"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

[files]
synth = "build/flow/results/asap7/coot_hzp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/coot_hzp/base/6_final.odb"
gds = "build/flow/results/asap7/coot_hzp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/coot_hzp_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/coot_hzp_scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["m_axi_bid", "m_axi_rid", "m_axi_rlast", "ahb_hburst", "ahb_hprot"]
reason = "one AXI ID per direction, read beats counted from ARLEN, and the AHB-Lite slave addresses every beat on its own without protection checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_regs.start_request", "u_ahb_regs.done_acknowledge", "u_ahb_regs.flushed_request"]
reason = "four-phase request and acknowledge from the fabric clock into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.start_acknowledge", "u_cfg_cdc.done_request", "u_cfg_cdc.flushed_acknowledge", "u_cfg_cdc.busy_report", "u_cfg_cdc.draining_report"]
reason = "four-phase handshakes and status levels from the core clock into the fabric clock"
