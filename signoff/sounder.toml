include = "signoff/sounder.limits.toml"
design = "design.json"

# The stage is 6_final for sign-off. Earlier databases serve a partial run
# with -D stage=3_place, and another flow folder under build/ with -D run=NAME.
[vars]
stage = "6_final"
run = "flow"

[files]
synth = "build/$run/results/asap7/sounder/base/1_2_yosys.v"
odb = "build/$run/results/asap7/sounder/base/$stage.odb"
gds = "build/$run/results/asap7/sounder/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"

# HAND-OFF VIEWS
# views/ is copied from build/views by make update-views (scripts/views.mk).
[[rebuilt]]
committed = "views/sounder.lef"
built = "build/views/sounder.lef"

[[rebuilt]]
committed = "views/sounder_*.lib"
built = "build/views/sounder_*.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops after floorplan and stitched into chains after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "mac_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.write_gray", "u_fifo.write_binary[4]", "u_fifo.read_gray", "u_fifo.read_binary[4]", "u_fifo.read_open", "u_fifo.clear_idle"]
reason = "Gray pointers of the record FIFO and the flags of its clear handshake; synthesis may merge the top Gray bit of either pointer with the equal top bit of its binary count"

[[crossing]]
scheme = "synchroniser"
from = ["u_mac_reset.stages"]
reason = "the clk_mac reset, seen by the clk side of the record FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.word*.data"]
reason = "FIFO words, read only behind the synchronized write pointer"
