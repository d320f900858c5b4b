include = "signoff/srif.limits.toml"
design = "design.json"
related_clocks = [["clk_cfg", "clk_core"]]

[files]
synth = "build/flow/synth/srif.v"
def = "build/flow/place_detail.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "meas_tdata[113]", "meas_tdata[114]", "meas_tdata[115]", "meas_tdata[116]", "meas_tdata[117]", "meas_tdata[118]", "meas_tdata[119]", "meas_tdata[120]", "meas_tdata[121]", "meas_tdata[122]", "meas_tdata[123]", "meas_tdata[124]", "meas_tdata[125]", "meas_tdata[126]", "meas_tdata[127]"]
reason = "register fields are 24 bits wide, so write data bits 31:24 are not stored; measurement beat bits 127:113 are reserved"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["u_imu_link.*"]
to = ["scan_out"]
reason = "the clk_imu chains end on scan_out ports, which carry no functional data: scan_en and scan_mode are held low in func mode and scan_out has a false path"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.async_meta", "u_rst_core.async_out", "u_rst_core_imu.async_meta", "u_rst_core_imu.async_out"]
reason = "the core reset pin enters clk_core and clk_imu only through their reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_imu_n"]
to = ["u_rst_imu.async_meta", "u_rst_imu.async_out", "u_rst_imu_core.async_meta", "u_rst_imu_core.async_out"]
reason = "the IMU reset pin enters clk_imu and clk_core only through their reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_rst_cfg.async_meta", "u_rst_cfg.async_out"]
reason = "the configuration reset pin enters clk_cfg only through its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_imu_link.wr_gray", "u_imu_link.rd_gray"]
gated_by = ["u_rst_core.rst_reg", "u_rst_imu_core.rst_reg", "u_rst_imu.rst_reg", "u_rst_core_imu.rst_reg"]
reason = "Gray-coded FIFO pointers, one bit changes at a time; the synchronizer stages are cleared by either domain's synchronized reset, so that both sides empty the FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_imu_link.rd_alive", "u_imu_link.wr_alive"]
gated_by = ["u_rst_core.rst_reg", "u_rst_imu_core.rst_reg", "u_rst_imu.rst_reg", "u_rst_core_imu.rst_reg"]
reason = "each side's out-of-reset level, which the other side waits for before it starts"

[[crossing]]
scheme = "qualified"
from = ["u_imu_link.entry"]
reason = "FIFO words, read only once the synchronized write pointer shows them written and held until the read pointer passes them"
