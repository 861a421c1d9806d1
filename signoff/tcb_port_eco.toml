# Port partition after the functional ECO of release 1.3
include = "signoff/tcb_port.limits.toml"
name = "tcb_port-eco"
design = "$build/eco/src/designs/tcb_port.json"

# The build folder, as make's BUILD_DIR: -D build=FOLDER judges another one
[vars]
build = "build"

[files]
synth = "$build/eco/tcb_port/synth/tcb_port.v"
def = "$build/eco/tcb_port/orfs/results/asap7/tcb_port/base/6_final.def"
gds = "$build/eco/tcb_port/orfs/results/asap7/tcb_port/base/6_final.gds"

# The ECO starts from the signed-off layout of release 1.2
[frozen]
start = "$build/tcb_port/orfs/results/asap7/tcb_port/base/6_final.def"
# Ports, pins and outline stay as the top was built with them. Only new cells
# are placed, so placement names the gates that the ECO swept from the old
# cones, and the clock tree the new registers (lap bits, their synchronizer
# stages, the dropping flags, the deskew's last release and tag, and the
# clearing's marks, armed flags, jump flag and quiet count) that it hangs on
# the leaf nets of their siblings.
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "g_lane[*].u_lane_rx.write_gray[5]*", "g_lane[*].u_lane_rx.read_gray[5]*",
  "g_lane[*].u_lane_rx.u_write_pointer_sync.stage*_reg[5]*",
  "g_lane[*].u_lane_rx.u_read_pointer_sync.stage*_reg[5]*", "g_lane[*].u_lane_rx.dropping*",
  "u_deskew.release_previous*", "u_deskew.tag_previous*",
  "g_lane[*].u_lane_rx.clear_mark*", "g_lane[*].u_lane_rx.clear_armed*",
  "u_deskew.quiet_count*", "u_deskew.jump_seen*",
  # Cells that the ECO removed or moved, written by scripts/frozen_except.py from its lists
  "_15612_", "_15613_", "_15614_", "_15618_", "_15622_", "_15625_", "_15626_", "_15627_",
  "_15628_", "_15629_", "_15630_", "_15631_", "_15632_", "_15633_", "_15634_", "_15635_",
  "_15636_", "_15637_", "_15638_", "_15639_", "_15640_", "_15641_", "_15642_", "_15643_",
  "_15644_", "_15645_", "_15646_", "_15647_", "_15648_", "_15649_", "_15650_", "_15651_",
  "_15652_", "_15653_", "_15654_", "_15655_", "_15666_", "_15753_", "_15760_", "_15771_",
  "_15772_", "_15773_", "_15774_", "_15868_", "_15870_", "_15884_", "_15885_", "_15894_",
  "_15897_", "_15901_", "_15902_", "_15903_", "_15904_", "_15905_", "_15910_", "_15912_",
  "_15913_", "_15914_", "_15917_", "_15918_", "_15919_", "_15920_", "_15921_", "_15922_",
  "_15923_", "_15931_", "_15932_", "_15933_", "_15937_", "_15941_", "_15944_", "_15945_",
  "_15946_", "_15947_", "_15948_", "_15949_", "_15950_", "_15951_", "_15952_", "_15953_",
  "_15954_", "_15955_", "_15956_", "_15957_", "_15958_", "_15959_", "_15960_", "_15961_",
  "_15962_", "_15963_", "_15964_", "_15965_", "_15966_", "_15967_", "_15968_", "_15969_",
  "_15970_", "_15971_", "_15972_", "_15973_", "_15974_", "_15978_", "_15983_", "_15985_",
  "_15986_", "_15987_", "_15988_", "_15989_", "_15990_", "_15991_", "_15992_", "_16000_",
  "_16001_", "_16002_", "_16006_", "_16010_", "_16013_", "_16014_", "_16015_", "_16016_",
  "_16017_", "_16018_", "_16019_", "_16020_", "_16021_", "_16022_", "_16023_", "_16024_",
  "_16025_", "_16026_", "_16027_", "_16028_", "_16029_", "_16030_", "_16031_", "_16032_",
  "_16033_", "_16034_", "_16035_", "_16036_", "_16037_", "_16038_", "_16039_", "_16040_",
  "_16041_", "_16042_", "_16043_", "_16120_", "_16129_", "_16131_", "_16191_", "_16192_",
  "_16193_", "_16194_", "_16195_", "_16196_", "_16197_", "_16203_", "_16204_", "_16205_",
  "_16206_", "_16214_", "_16215_", "_16216_", "_16220_", "_16224_", "_16227_", "_16228_",
  "_16229_", "_16230_", "_16231_", "_16232_", "_16233_", "_16234_", "_16235_", "_16236_",
  "_16237_", "_16238_", "_16239_", "_16240_", "_16241_", "_16242_", "_16243_", "_16244_",
  "_16245_", "_16246_", "_16247_", "_16248_", "_16249_", "_16250_", "_16251_", "_16252_",
  "_16253_", "_16254_", "_16255_", "_16256_", "_16257_", "_16359_", "_16361_", "_16362_",
  "_16373_", "_16375_", "_16379_", "_16380_", "_16381_", "_16384_", "_16385_", "_16386_",
  "_16388_", "_16389_", "_16395_", "_16471_", "_16472_", "_16580_", "_16581_", "_16582_",
  "_18995_", "_18996_", "_18997_", "_18999_", "_19000_", "_19013_", "_19026_", "_19039_",
  "_19052_", "_19065_", "_19078_", "_19091_", "_19092_", "_19104_", "_19106_", "_19107_",
  "_19120_", "_19133_", "_19146_", "_19159_", "_19172_", "_19185_", "_19198_", "_19210_",
  "_19212_", "_19213_", "_19226_", "_19239_", "_19252_", "_19265_", "_19278_", "_19291_",
  "_19304_", "_19316_", "_19318_", "_19319_", "_19332_", "_19345_", "_19358_", "_19371_",
  "_19384_", "_19397_", "_19410_", "_19452_", "_19453_", "_19455_", "_19457_", "_19460_",
  "_19463_", "_19495_", "_19497_", "_19500_", "_19503_", "_19506_", "_19538_", "_19540_",
  "_19542_", "_19543_", "_19546_", "_19578_", "_19579_", "_19581_", "_19582_", "_19585_",
  "_19586_", "_19589_", "_21190_", "_21191_", "_21192_", "_22233_", "_22234_", "_22235_",
  "_22239_", "_22243_", "_22244_", "_22245_", "_22246_", "_22247_", "_22248_", "_22251_",
  "_22254_", "_22255_", "_22263_", "_22264_", "_22265_", "_22266_", "_22267_", "_22268_",
  "_22269_", "_22275_", "_22276_", "_22277_", "_22278_", "_22279_", "_22280_", "_22281_",
  "_22282_", "_22285_", "_22286_", "_22294_", "_22295_", "_22296_", "_22298_", "_22299_",
  "_22300_", "_22301_", "_22316_", "_22317_", "_22320_", "_22323_", "_22325_", "_22326_",
  "_22327_", "_22329_", "_22330_", "_22331_", "_22332_", "_22333_", "_22335_", "_22336_",
  "_22354_", "_22355_", "_22358_", "_22361_", "_22363_", "_22364_", "_22365_", "_22366_",
  "_22367_", "_22368_", "_22369_", "_22370_", "_22372_", "_22373_", "_22375_", "_22377_",
  "_22380_", "_22382_", "_22384_", "_22386_", "_22388_", "_22391_", "_22393_", "_22395_",
  "_22397_", "_22400_", "_22402_", "_22403_", "_22405_", "_22407_", "_22409_", "_22412_",
  "_22414_", "_22415_", "_22417_", "_22419_", "_22497_", "_22498_", "_22500_", "_22501_",
  "_22502_", "_22505_", "_22507_", "_22508_", "_22514_", "_22516_", "_22517_", "_22520_",
  "_22522_", "_22523_", "_22529_", "_22531_", "_22532_", "_22535_", "_22537_", "_22538_",
  "_22544_", "_22546_", "_22547_", "_22549_", "_22550_", "_22551_", "_22574_", "_22575_",
  "_22576_", "_22577_", "_22578_", "_22580_", "_22581_", "_22582_", "_22583_", "_22584_",
  "_22585_", "_22586_", "_22587_", "_22589_", "_22590_", "_22591_", "_22592_", "_22593_",
  "_22594_", "_22596_", "_22597_", "_22598_", "_22599_", "_22600_", "_22636_", "_22639_",
  "_22640_", "_22642_", "_22647_", "_22649_", "_22652_", "_22654_", "_22656_", "_22658_",
  "_22659_", "_22661_", "_22662_", "_22677_", "_22680_", "_22681_", "_22682_", "_22683_",
  "_22685_", "_22686_", "_22687_", "_22689_", "_22691_", "_22693_", "_22694_", "_22695_",
  "_22696_", "_22697_", "_22698_", "_22699_", "_22700_", "_22701_", "_22726_", "_22728_",
  "_22729_", "_22730_", "_22732_", "_22733_", "_22734_", "_22735_", "_22736_", "_22738_",
  "_22741_", "_22742_", "_22743_", "_22744_", "_22745_", "_22746_", "_22747_", "_22749_",
  "_22750_", "_22765_", "_22768_", "_22769_", "_22772_", "_22776_", "_22778_", "_22780_",
  "_22782_", "_22784_", "_22786_", "_22787_", "_22788_", "_22789_", "_22870_", "_22871_",
  "_22872_", "_22873_", "_22874_", "_22875_", "_22876_", "_22877_", "_22878_", "_22879_",
  "_22880_", "_22881_", "_22882_", "_22883_", "_22884_", "_22885_", "_22886_", "_22887_",
  "_22888_", "_22889_", "_22890_", "_22891_", "_22892_", "_22893_", "_22894_", "_22895_",
  "_22896_", "_22897_", "_22898_", "_22925_", "_22926_", "_22927_", "_22928_", "_22929_",
  "_22930_", "rebuffer1093", "rebuffer1101", "rebuffer1103", "rebuffer2536", "rebuffer669", "rebuffer952", "rebuffer953",
  "rebuffer954",
]
reason = "the ECO adds the lap bit of each Gray pointer, its synchronizer stages and each lane's dropping flag to their lane clock trees, and the deskew's registers of the last cycle's release and tag to the core clock's, and sweeps the gates of the old cones that nothing reads any more"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/tcb_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcb_port.shift.sdc"]

# Port budgets, set by the partition's own constraints: lanes get the top's 1.25 ns plus 0.1 ns for the
# top's buffer and wire, and the core side leaves 60% of the period to the top's register and channel
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 1.35]

[[timing.port]]
name = ["rst", "bx_*", "cfg_*", "scan_out*"]
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

# The cell streams leave the top 75%, for its queue logic
[[timing.port]]
name = "cell_*"
modes = ["func"]
output_pct = [0, 75]

[[timing.port]]
name = ["lane_*", "rst", "bx_*", "cfg_*", "cell_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 60]
output_pct = [0, 60]

# The top's register files, which the bench needs around the partition
[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains, and the RTL ties scan_out low"

# Crossings of each lane between its rx_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.write_gray"]
modes = ["func"]
reason = "Gray-coded write pointer into the core side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.read_gray"]
modes = ["func"]
reason = "Gray-coded read pointer into the write side's two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.lock"]
modes = ["func"]
reason = "frame lock, a level that changes only after several frames, into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.reset_to_write", "g_lane[*].u_lane_rx.u_reset_sync.stage2_reg"]
modes = ["func"]
reason = "lane reset request and its return, a handshake of levels held for at least 16 core cycles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.g_entry[*].word", "g_lane[*].u_lane_rx.g_entry[*].word_flag"]
modes = ["func"]
reason = "elastic-buffer words, read on core_clk only once the synchronized write pointer shows them written"
