include = "signoff/staghorn24.limits.toml"
design = "staghorn24/eco_design.json"
patience = 4

[files]
synth = "build/staghorn24_eco/1_synth.v"
odb = "build/staghorn24_eco/6_final.odb"
gds = "build/staghorn24_eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into nine chains after synthesis; the ECO closes the chains over the registers that it removes and moves flops between chains 0 to 7 to balance them again"

[power]
workload = "test=workload"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_disp_n"]
modes = ["func"]
reason = "reset pins: asserted asynchronously, released through each domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.second_stage", "u_reset_disp.second_stage"]
reason = "each side of the output FIFO learns of the other domain's reset through a two-flop synchronizer and clears itself synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.write_gray", "u_out_fifo.read_gray", "u_out_fifo.read_binary[3]"]
stages = 3
gated_by = ["u_out_fifo.u_display_running.*", "u_out_fifo.u_core_running.*"]
reason = "Gray pointers of the output FIFO; three stages so that the reset indicator, two stages, always arrives first; cleared while the other side is in reset. Synthesis merges each pointer's top Gray bit with the equal top bit of its binary count; in this grade the write pointer's merged flop keeps the Gray name and the read pointer's the binary name"

[[crossing]]
scheme = "qualified"
from = ["u_out_fifo.g_entry*.stored"]
reason = "FIFO words, read only after the synchronized write pointer shows them written and held until the read pointer passes"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axis_tdata[62]"]
reason = "bit 62 is bit 14 of pixel lane 3, ignored in pixel beats, and no header or configuration field uses it"

# FROZEN BASE
# The edge ECO on staghorn24's final database. The zero flags are constant with edge replication,
# so synthesis drops their registers and the ECO removes them with their clock sinks and the dead
# cells of their cones, named below from the ECO stage's reports/eco_removed.txt on this base.
# Two are hold buffers whose names follow the base's repair, so the list is renewed whenever the
# base database changes. No register is added, and no start cell is moved.
[frozen]
start = "build/staghorn24/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_tap_select.column_zero_pending*", "u_tap_select.tap_column_zero*", "u_tap_select.tap_row_zero*",
          "_156705_", "_156831_", "_156854_", "_156886_", "_156955_", "_156967_", "_156970_",
          "_156973_", "_156976_", "_156979_", "_156982_", "_156984_", "_156987_", "_156989_",
          "_156991_", "_156993_", "_156994_", "_156996_", "_156997_", "_156999_", "_157002_",
          "_157004_", "_157005_", "_157007_", "_157008_", "_157010_", "_157012_", "_157014_",
          "_157015_", "_157017_", "_157018_", "_161188_", "_161349_", "_161351_", "_161383_",
          "_161415_", "_167409_", "_167412_", "_167431_", "_167433_", "_167436_", "_167438_",
          "_167440_", "_167442_", "_167443_", "_167445_", "_167446_", "_167620_", "_167623_",
          "hold25878", "hold26021", "place19536", "place19553", "place19554", "place19555"]
reason = "registers of the zero flags, constant 0 with edge replication and removed with their clock sinks; then the gates and the hold and repair buffers of their cones, which no load reads any more (the ECO lists every removed cell in reports/eco_removed.txt)"

[[goal]]
figure = "eco_cells_touched"            # standard cells added plus moved
value = "cells_added + cells_moved"
max = 200

# PIN ORDER
# staghorn24's own files: the released order of every edge, with positions on this grade's outline.
[[rebuilt]]
committed = "staghorn24/pins/west_frame_store.txt"
built = "build/staghorn24_eco/pins/west_frame_store.txt"

[[rebuilt]]
committed = "staghorn24/pins/east_display.txt"
built = "build/staghorn24_eco/pins/east_display.txt"

[[rebuilt]]
committed = "staghorn24/pins/south_chip.txt"
built = "build/staghorn24_eco/pins/south_chip.txt"
