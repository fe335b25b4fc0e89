include = ["signoff/esu.limits.toml", "signoff/esu_power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/esu/synth/esu.v"
odb = "build/esu/6_final.odb"
gds = "build/esu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/esu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esu_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/esu_bist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "esu_slice"
lef = "build/esu_slice/views/esu_slice.lef"
gds = "build/esu_slice/6_final.gds"
lib = { slow = "build/esu_slice/views/esu_slice_slow.lib", typical = "build/esu_slice/views/esu_slice_typical.lib", fast = "build/esu_slice/views/esu_slice_fast.lib" }

# SECOND STUCK-BIT RUN
# The model's stuck bit reads 1, so only the reads that expect 0 find it. This run places it in a
# second macro, so that the expect-0 compare is exercised in more than one wrapper.
[[extra_bench]]
top = "esu_tb"
files = ["model/esu_ref_pkg.sv", "tb/esu_tb_pkg.sv", "tb/esu_ahb_master.sv", "tb/esu_ev_driver.sv",
         "tb/esu_fail_injector.sv", "tb/esu_flash_model.sv", "tb/esu_lk_driver.sv", "tb/esu_port_checker.sv",
         "tb/esu_scoreboard.sv", "tb/esu_tb.sv"]
plusargs = ["+test=bist_stuck +sram_stuck=u_slice2.u_bank4.u_macro +seed=12"]

# CLOSES UNDER TRAFFIC
# Flushes and idle closes that meet a completing page while lookups, refills and the drain run; the
# model learns from ALLOC_COUNT which stripe each such page joined.
[[extra_bench]]
top = "esu_tb"
files = ["model/esu_ref_pkg.sv", "tb/esu_tb_pkg.sv", "tb/esu_ahb_master.sv", "tb/esu_ev_driver.sv",
         "tb/esu_fail_injector.sv", "tb/esu_flash_model.sv", "tb/esu_lk_driver.sv", "tb/esu_port_checker.sv",
         "tb/esu_scoreboard.sv", "tb/esu_tb.sv"]
plusargs = ["+test=close_traffic +seed=13", "+test=close_traffic +seed=14"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "an AHB-Lite slave acts on htrans[1] alone: NONSEQ and SEQ are both transfers, IDLE and BUSY both none (architecture, AHB-Lite slave and registers)"

# CLOCK DOMAIN CROSSINGS
# Between clk and hclk, all in the register block (architecture, "AHB-Lite slave and registers"):
# request/acknowledge handshakes, the free-page FIFO's Gray pointers, three core status levels, and
# each reset synchronized into its own domain and caught in the other.
[[crossing]]
scheme = "synchroniser"
from = ["core_idle_q_reg", "core_ready_q_reg", "id_stall_q_reg", "u_regs.request_reg", "u_regs.u_*_cross.request_reg",
        "u_regs.u_*_cross.acknowledge_reg", "u_regs.u_core.acknowledge_reg", "u_regs.u_free_fifo.read_gray[*]_reg",
        "u_regs.u_free_fifo.read_pointer[3]_reg", "u_regs.u_free_fifo.write_gray[*]_reg"]
reason = "handshake requests and acknowledges (one toggle per transfer), the free-page FIFO's Gray pointers and its pointer's top bit, which is the Gray count's top bit, and the core's idle, ready and stall levels"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage*_reg", "u_regs.u_core_reset_catch.stage*_reg"]
reason = "the core reset, asserted asynchronously and released through two flops in clk, and caught in hclk"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hreset_sync.stage*_reg", "u_regs.u_ahb_reset_catch.stage*_reg"]
reason = "the AHB reset, asserted asynchronously and released through two flops in hclk, and caught in clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_*_cross.request_data*_reg", "u_regs.request_wdata[*]_reg", "u_regs.request_write_reg",
        "u_regs.request_address[*]_reg", "u_regs.u_core.response_data[*]_reg", "u_regs.u_core.response_error_reg"]
reason = "handshake data, held from the request until its acknowledge and taken on the synchronized request or acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_free_fifo.storage[*]_reg"]
to = ["u_regs.u_free_fifo.fifo_page[*]_reg"]
reason = "FIFO words, written before the Gray write pointer moves and read under the synchronized pointer"
