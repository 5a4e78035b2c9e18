# ============================================================================
# vf_slice_eco.toml    Sign-off of the slice after the late change
# ============================================================================

include = "signoff/vf_slice.limits.toml"
design  = "designs/vf_slice_eco.json"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

# The bench reaches every line and branch, so any new one must be reached too
[limits]
lines_percent    = 100
branches_percent = 100

# ----------------------------------------------------------------------------
# Build outputs
# ----------------------------------------------------------------------------

# The netlist that the equivalence check compares with is the synthesis of
# the patched RTL, not the frozen one
[files]
synth = "build/vf_slice_eco/1_synth.v"
odb   = "build/vf_slice_eco/6_final.odb"
gds   = "build/vf_slice_eco/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The change is made on the frozen slice's final database. Ports, pin shapes
# and order, the outline, the place of every frozen cell and the clock tree
# are kept. The exceptions are the frozen gates that the change left without
# loads and removed, the new flip-flops, which join the clock tree at
# existing leaf buffers or at new ones, and the clock hookup's new leaf and
# branch buffers (flow/eco_clock.tcl). The list of removed cells and new
# flip-flops is written by the patch stage into
# build/vf_slice_eco/reports/frozen_except.toml and copied here; the hookup's
# buffers, which the placement and repair stages add, follow it by pattern.
[frozen]
start  = "build/vf_slice/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "removed cells are frozen gates that the late change left without loads; added clock sinks are the late change's new flip-flops; eco_clkleaf_* and eco_clkbranch_* are the new leaf and branch buffers that hang those flip-flops on the frozen clock tree"
except = [
  "_28689_",
  "_28727_",
  "_28732_",
  "_28742_",
  "_28748_",
  "_28759_",
  "_28765_",
  "_28776_",
  "_28810_",
  "_33005_",
  "_33007_",
  "_33009_",
  "_33011_",
  "_33013_",
  "_33015_",
  "_33017_",
  "_33019_",
  "_33021_",
  "_33024_",
  "_33026_",
  "_33028_",
  "_33030_",
  "_33032_",
  "_33034_",
  "_33036_",
  "_33038_",
  "_33040_",
  "_33042_",
  "_33044_",
  "_33046_",
  "_33048_",
  "_33050_",
  "_33052_",
  "_33115_",
  "_33117_",
  "_33180_",
  "_33199_",
  "_33212_",
  "_33243_",
  "_33246_",
  "_33260_",
  "_33279_",
  "_33289_",
  "_33311_",
  "_33317_",
  "_33351_",
  "_33395_",
  "_33397_",
  "_33399_",
  "_33401_",
  "_33403_",
  "_33527_",
  "_33531_",
  "_33539_",
  "_33593_",
  "_34243_",
  "_34324_",
  "_34426_",
  "_34429_",
  "_28680_",
  "_28694_",
  "_28705_",
  "_28712_",
  "_28753_",
  "_28769_",
  "_28783_",
  "_28790_",
  "_28795_",
  "_28802_",
  "_28816_",
  "_28823_",
  "_28829_",
  "_28834_",
  "_29019_",
  "_29030_",
  "_28688_",
  "_28726_",
  "_28731_",
  "_28741_",
  "_28746_",
  "_28758_",
  "_28764_",
  "_28775_",
  "_28809_",
  "_33004_",
  "_33006_",
  "_33014_",
  "_33023_",
  "_33025_",
  "_33033_",
  "_33037_",
  "_33045_",
  "place1484",
  "_33114_",
  "_33116_",
  "_33179_",
  "_33198_",
  "_33211_",
  "_33242_",
  "_33245_",
  "_33259_",
  "_33278_",
  "_33288_",
  "_33310_",
  "_33316_",
  "_33350_",
  "_33394_",
  "_33396_",
  "_33398_",
  "_33400_",
  "_33402_",
  "_33526_",
  "_33530_",
  "_33538_",
  "_33592_",
  "_34242_",
  "_34323_",
  "_34425_",
  "_34428_",
  "_28679_",
  "_28693_",
  "_28698_",
  "_28701_",
  "_28708_",
  "_28709_",
  "_28752_",
  "_28766_",
  "_28767_",
  "_28778_",
  "_28779_",
  "_28786_",
  "_28787_",
  "_28792_",
  "_28793_",
  "_28798_",
  "_28799_",
  "_28812_",
  "_28813_",
  "_28819_",
  "_28820_",
  "_28825_",
  "_28826_",
  "_28833_",
  "_29018_",
  "_29029_",
  "_28687_",
  "_28715_",
  "_28716_",
  "_28736_",
  "_28740_",
  "_28745_",
  "_28763_",
  "_28750_",
  "_28773_",
  "_28774_",
  "_28808_",
  "_33307_",
  "_33309_",
  "place1258",
  "_28678_",
  "_28751_",
  "_28686_",
  "_29010_",
  "_29013_",
  "_29017_",
  "_29022_",
  "_29025_",
  "_29028_",
  "_29016_",
  "_29021_",
  "_29024_",
  "_29027_",
  "_29014_",
  "_29015_",
  "_29026_",
  "dc_kept$_SDFF_PN0_",
  "dc_line_match[0]$_DFF_P_",
  "dc_line_match[10]$_DFF_P_",
  "dc_line_match[11]$_DFF_P_",
  "dc_line_match[12]$_DFF_P_",
  "dc_line_match[13]$_DFF_P_",
  "dc_line_match[14]$_DFF_P_",
  "dc_line_match[15]$_DFF_P_",
  "dc_line_match[16]$_DFF_P_",
  "dc_line_match[17]$_DFF_P_",
  "dc_line_match[18]$_DFF_P_",
  "dc_line_match[19]$_DFF_P_",
  "dc_line_match[1]$_DFF_P_",
  "dc_line_match[20]$_DFF_P_",
  "dc_line_match[21]$_DFF_P_",
  "dc_line_match[22]$_DFF_P_",
  "dc_line_match[23]$_DFF_P_",
  "dc_line_match[2]$_DFF_P_",
  "dc_line_match[3]$_DFF_P_",
  "dc_line_match[4]$_DFF_P_",
  "dc_line_match[5]$_DFF_P_",
  "dc_line_match[6]$_DFF_P_",
  "dc_line_match[7]$_DFF_P_",
  "dc_line_match[8]$_DFF_P_",
  "dc_line_match[9]$_DFF_P_",
  "dc_reserved$_SDFF_PN0_",
  "hold$_SDFFE_PN1P_",
  "overflow_seen$_SDFF_PN0_",
  "rd_kept$_SDFF_PN0_",
  "rd_reserved$_SDFF_PN0_",
  "u_issue.line_high[0][0]$_DFFE_PP_",
  "u_issue.line_high[0][10]$_DFFE_PP_",
  "u_issue.line_high[0][11]$_DFFE_PP_",
  "u_issue.line_high[0][12]$_DFFE_PP_",
  "u_issue.line_high[0][13]$_DFFE_PP_",
  "u_issue.line_high[0][14]$_DFFE_PP_",
  "u_issue.line_high[0][15]$_DFFE_PP_",
  "u_issue.line_high[0][16]$_DFFE_PP_",
  "u_issue.line_high[0][17]$_DFFE_PP_",
  "u_issue.line_high[0][18]$_DFFE_PP_",
  "u_issue.line_high[0][19]$_DFFE_PP_",
  "u_issue.line_high[0][1]$_DFFE_PP_",
  "u_issue.line_high[0][20]$_DFFE_PP_",
  "u_issue.line_high[0][21]$_DFFE_PP_",
  "u_issue.line_high[0][22]$_DFFE_PP_",
  "u_issue.line_high[0][23]$_DFFE_PP_",
  "u_issue.line_high[0][24]$_DFFE_PP_",
  "u_issue.line_high[0][25]$_DFFE_PP_",
  "u_issue.line_high[0][26]$_DFFE_PP_",
  "u_issue.line_high[0][27]$_DFFE_PP_",
  "u_issue.line_high[0][28]$_DFFE_PP_",
  "u_issue.line_high[0][29]$_DFFE_PP_",
  "u_issue.line_high[0][2]$_DFFE_PP_",
  "u_issue.line_high[0][30]$_DFFE_PP_",
  "u_issue.line_high[0][31]$_DFFE_PP_",
  "u_issue.line_high[0][32]$_DFFE_PP_",
  "u_issue.line_high[0][33]$_DFFE_PP_",
  "u_issue.line_high[0][34]$_DFFE_PP_",
  "u_issue.line_high[0][35]$_DFFE_PP_",
  "u_issue.line_high[0][36]$_DFFE_PP_",
  "u_issue.line_high[0][37]$_DFFE_PP_",
  "u_issue.line_high[0][38]$_DFFE_PP_",
  "u_issue.line_high[0][39]$_DFFE_PP_",
  "u_issue.line_high[0][3]$_DFFE_PP_",
  "u_issue.line_high[0][40]$_DFFE_PP_",
  "u_issue.line_high[0][41]$_DFFE_PP_",
  "u_issue.line_high[0][42]$_DFFE_PP_",
  "u_issue.line_high[0][43]$_DFFE_PP_",
  "u_issue.line_high[0][44]$_DFFE_PP_",
  "u_issue.line_high[0][45]$_DFFE_PP_",
  "u_issue.line_high[0][46]$_DFFE_PP_",
  "u_issue.line_high[0][47]$_DFFE_PP_",
  "u_issue.line_high[0][48]$_DFFE_PP_",
  "u_issue.line_high[0][49]$_DFFE_PP_",
  "u_issue.line_high[0][4]$_DFFE_PP_",
  "u_issue.line_high[0][50]$_DFFE_PP_",
  "u_issue.line_high[0][51]$_DFFE_PP_",
  "u_issue.line_high[0][52]$_DFFE_PP_",
  "u_issue.line_high[0][53]$_DFFE_PP_",
  "u_issue.line_high[0][54]$_DFFE_PP_",
  "u_issue.line_high[0][55]$_DFFE_PP_",
  "u_issue.line_high[0][56]$_DFFE_PP_",
  "u_issue.line_high[0][57]$_DFFE_PP_",
  "u_issue.line_high[0][58]$_DFFE_PP_",
  "u_issue.line_high[0][59]$_DFFE_PP_",
  "u_issue.line_high[0][5]$_DFFE_PP_",
  "u_issue.line_high[0][60]$_DFFE_PP_",
  "u_issue.line_high[0][61]$_DFFE_PP_",
  "u_issue.line_high[0][62]$_DFFE_PP_",
  "u_issue.line_high[0][63]$_DFFE_PP_",
  "u_issue.line_high[0][64]$_DFFE_PP_",
  "u_issue.line_high[0][65]$_DFFE_PP_",
  "u_issue.line_high[0][66]$_DFFE_PP_",
  "u_issue.line_high[0][67]$_DFFE_PP_",
  "u_issue.line_high[0][68]$_DFFE_PP_",
  "u_issue.line_high[0][69]$_DFFE_PP_",
  "u_issue.line_high[0][6]$_DFFE_PP_",
  "u_issue.line_high[0][70]$_DFFE_PP_",
  "u_issue.line_high[0][71]$_DFFE_PP_",
  "u_issue.line_high[0][7]$_DFFE_PP_",
  "u_issue.line_high[0][8]$_DFFE_PP_",
  "u_issue.line_high[0][9]$_DFFE_PP_",
  "u_issue.line_high[1][0]$_DFFE_PP_",
  "u_issue.line_high[1][10]$_DFFE_PP_",
  "u_issue.line_high[1][11]$_DFFE_PP_",
  "u_issue.line_high[1][12]$_DFFE_PP_",
  "u_issue.line_high[1][13]$_DFFE_PP_",
  "u_issue.line_high[1][14]$_DFFE_PP_",
  "u_issue.line_high[1][15]$_DFFE_PP_",
  "u_issue.line_high[1][16]$_DFFE_PP_",
  "u_issue.line_high[1][17]$_DFFE_PP_",
  "u_issue.line_high[1][18]$_DFFE_PP_",
  "u_issue.line_high[1][19]$_DFFE_PP_",
  "u_issue.line_high[1][1]$_DFFE_PP_",
  "u_issue.line_high[1][20]$_DFFE_PP_",
  "u_issue.line_high[1][21]$_DFFE_PP_",
  "u_issue.line_high[1][22]$_DFFE_PP_",
  "u_issue.line_high[1][23]$_DFFE_PP_",
  "u_issue.line_high[1][24]$_DFFE_PP_",
  "u_issue.line_high[1][25]$_DFFE_PP_",
  "u_issue.line_high[1][26]$_DFFE_PP_",
  "u_issue.line_high[1][27]$_DFFE_PP_",
  "u_issue.line_high[1][28]$_DFFE_PP_",
  "u_issue.line_high[1][29]$_DFFE_PP_",
  "u_issue.line_high[1][2]$_DFFE_PP_",
  "u_issue.line_high[1][30]$_DFFE_PP_",
  "u_issue.line_high[1][31]$_DFFE_PP_",
  "u_issue.line_high[1][32]$_DFFE_PP_",
  "u_issue.line_high[1][33]$_DFFE_PP_",
  "u_issue.line_high[1][34]$_DFFE_PP_",
  "u_issue.line_high[1][35]$_DFFE_PP_",
  "u_issue.line_high[1][36]$_DFFE_PP_",
  "u_issue.line_high[1][37]$_DFFE_PP_",
  "u_issue.line_high[1][38]$_DFFE_PP_",
  "u_issue.line_high[1][39]$_DFFE_PP_",
  "u_issue.line_high[1][3]$_DFFE_PP_",
  "u_issue.line_high[1][40]$_DFFE_PP_",
  "u_issue.line_high[1][41]$_DFFE_PP_",
  "u_issue.line_high[1][42]$_DFFE_PP_",
  "u_issue.line_high[1][43]$_DFFE_PP_",
  "u_issue.line_high[1][44]$_DFFE_PP_",
  "u_issue.line_high[1][45]$_DFFE_PP_",
  "u_issue.line_high[1][46]$_DFFE_PP_",
  "u_issue.line_high[1][47]$_DFFE_PP_",
  "u_issue.line_high[1][48]$_DFFE_PP_",
  "u_issue.line_high[1][49]$_DFFE_PP_",
  "u_issue.line_high[1][4]$_DFFE_PP_",
  "u_issue.line_high[1][50]$_DFFE_PP_",
  "u_issue.line_high[1][51]$_DFFE_PP_",
  "u_issue.line_high[1][52]$_DFFE_PP_",
  "u_issue.line_high[1][53]$_DFFE_PP_",
  "u_issue.line_high[1][54]$_DFFE_PP_",
  "u_issue.line_high[1][55]$_DFFE_PP_",
  "u_issue.line_high[1][56]$_DFFE_PP_",
  "u_issue.line_high[1][57]$_DFFE_PP_",
  "u_issue.line_high[1][58]$_DFFE_PP_",
  "u_issue.line_high[1][59]$_DFFE_PP_",
  "u_issue.line_high[1][5]$_DFFE_PP_",
  "u_issue.line_high[1][60]$_DFFE_PP_",
  "u_issue.line_high[1][61]$_DFFE_PP_",
  "u_issue.line_high[1][62]$_DFFE_PP_",
  "u_issue.line_high[1][63]$_DFFE_PP_",
  "u_issue.line_high[1][64]$_DFFE_PP_",
  "u_issue.line_high[1][65]$_DFFE_PP_",
  "u_issue.line_high[1][66]$_DFFE_PP_",
  "u_issue.line_high[1][67]$_DFFE_PP_",
  "u_issue.line_high[1][68]$_DFFE_PP_",
  "u_issue.line_high[1][69]$_DFFE_PP_",
  "u_issue.line_high[1][6]$_DFFE_PP_",
  "u_issue.line_high[1][70]$_DFFE_PP_",
  "u_issue.line_high[1][71]$_DFFE_PP_",
  "u_issue.line_high[1][7]$_DFFE_PP_",
  "u_issue.line_high[1][8]$_DFFE_PP_",
  "u_issue.line_high[1][9]$_DFFE_PP_",
  "u_issue.line_high[2][0]$_DFFE_PP_",
  "u_issue.line_high[2][10]$_DFFE_PP_",
  "u_issue.line_high[2][11]$_DFFE_PP_",
  "u_issue.line_high[2][12]$_DFFE_PP_",
  "u_issue.line_high[2][13]$_DFFE_PP_",
  "u_issue.line_high[2][14]$_DFFE_PP_",
  "u_issue.line_high[2][15]$_DFFE_PP_",
  "u_issue.line_high[2][16]$_DFFE_PP_",
  "u_issue.line_high[2][17]$_DFFE_PP_",
  "u_issue.line_high[2][18]$_DFFE_PP_",
  "u_issue.line_high[2][19]$_DFFE_PP_",
  "u_issue.line_high[2][1]$_DFFE_PP_",
  "u_issue.line_high[2][20]$_DFFE_PP_",
  "u_issue.line_high[2][21]$_DFFE_PP_",
  "u_issue.line_high[2][22]$_DFFE_PP_",
  "u_issue.line_high[2][23]$_DFFE_PP_",
  "u_issue.line_high[2][24]$_DFFE_PP_",
  "u_issue.line_high[2][25]$_DFFE_PP_",
  "u_issue.line_high[2][26]$_DFFE_PP_",
  "u_issue.line_high[2][27]$_DFFE_PP_",
  "u_issue.line_high[2][28]$_DFFE_PP_",
  "u_issue.line_high[2][29]$_DFFE_PP_",
  "u_issue.line_high[2][2]$_DFFE_PP_",
  "u_issue.line_high[2][30]$_DFFE_PP_",
  "u_issue.line_high[2][31]$_DFFE_PP_",
  "u_issue.line_high[2][32]$_DFFE_PP_",
  "u_issue.line_high[2][33]$_DFFE_PP_",
  "u_issue.line_high[2][34]$_DFFE_PP_",
  "u_issue.line_high[2][35]$_DFFE_PP_",
  "u_issue.line_high[2][36]$_DFFE_PP_",
  "u_issue.line_high[2][37]$_DFFE_PP_",
  "u_issue.line_high[2][38]$_DFFE_PP_",
  "u_issue.line_high[2][39]$_DFFE_PP_",
  "u_issue.line_high[2][3]$_DFFE_PP_",
  "u_issue.line_high[2][40]$_DFFE_PP_",
  "u_issue.line_high[2][41]$_DFFE_PP_",
  "u_issue.line_high[2][42]$_DFFE_PP_",
  "u_issue.line_high[2][43]$_DFFE_PP_",
  "u_issue.line_high[2][44]$_DFFE_PP_",
  "u_issue.line_high[2][45]$_DFFE_PP_",
  "u_issue.line_high[2][46]$_DFFE_PP_",
  "u_issue.line_high[2][47]$_DFFE_PP_",
  "u_issue.line_high[2][48]$_DFFE_PP_",
  "u_issue.line_high[2][49]$_DFFE_PP_",
  "u_issue.line_high[2][4]$_DFFE_PP_",
  "u_issue.line_high[2][50]$_DFFE_PP_",
  "u_issue.line_high[2][51]$_DFFE_PP_",
  "u_issue.line_high[2][52]$_DFFE_PP_",
  "u_issue.line_high[2][53]$_DFFE_PP_",
  "u_issue.line_high[2][54]$_DFFE_PP_",
  "u_issue.line_high[2][55]$_DFFE_PP_",
  "u_issue.line_high[2][56]$_DFFE_PP_",
  "u_issue.line_high[2][57]$_DFFE_PP_",
  "u_issue.line_high[2][58]$_DFFE_PP_",
  "u_issue.line_high[2][59]$_DFFE_PP_",
  "u_issue.line_high[2][5]$_DFFE_PP_",
  "u_issue.line_high[2][60]$_DFFE_PP_",
  "u_issue.line_high[2][61]$_DFFE_PP_",
  "u_issue.line_high[2][62]$_DFFE_PP_",
  "u_issue.line_high[2][63]$_DFFE_PP_",
  "u_issue.line_high[2][64]$_DFFE_PP_",
  "u_issue.line_high[2][65]$_DFFE_PP_",
  "u_issue.line_high[2][66]$_DFFE_PP_",
  "u_issue.line_high[2][67]$_DFFE_PP_",
  "u_issue.line_high[2][68]$_DFFE_PP_",
  "u_issue.line_high[2][69]$_DFFE_PP_",
  "u_issue.line_high[2][6]$_DFFE_PP_",
  "u_issue.line_high[2][70]$_DFFE_PP_",
  "u_issue.line_high[2][71]$_DFFE_PP_",
  "u_issue.line_high[2][7]$_DFFE_PP_",
  "u_issue.line_high[2][8]$_DFFE_PP_",
  "u_issue.line_high[2][9]$_DFFE_PP_",
  "u_issue.pending[0]$_SDFF_PN0_",
  "u_issue.pending[10]$_SDFF_PN0_",
  "u_issue.pending[11]$_SDFF_PN0_",
  "u_issue.pending[12]$_SDFF_PN0_",
  "u_issue.pending[13]$_SDFF_PN0_",
  "u_issue.pending[14]$_SDFF_PN0_",
  "u_issue.pending[15]$_SDFF_PN0_",
  "u_issue.pending[16]$_SDFF_PN0_",
  "u_issue.pending[17]$_SDFF_PN0_",
  "u_issue.pending[18]$_SDFF_PN0_",
  "u_issue.pending[19]$_SDFF_PN0_",
  "u_issue.pending[1]$_SDFF_PN0_",
  "u_issue.pending[20]$_SDFF_PN0_",
  "u_issue.pending[21]$_SDFF_PN0_",
  "u_issue.pending[22]$_SDFF_PN0_",
  "u_issue.pending[23]$_SDFF_PN0_",
  "u_issue.pending[2]$_SDFF_PN0_",
  "u_issue.pending[3]$_SDFF_PN0_",
  "u_issue.pending[4]$_SDFF_PN0_",
  "u_issue.pending[5]$_SDFF_PN0_",
  "u_issue.pending[6]$_SDFF_PN0_",
  "u_issue.pending[7]$_SDFF_PN0_",
  "u_issue.pending[8]$_SDFF_PN0_",
  "u_issue.pending[9]$_SDFF_PN0_",
  "u_issue.pending_count[0]$_SDFF_PP0_",
  "u_issue.pending_count[1]$_SDFF_PP0_",
  "u_issue.pending_count[2]$_SDFF_PP0_",
  "u_issue.pending_count[3]$_SDFF_PP0_",
  "u_issue.pending_count[4]$_SDFF_PP0_",
  "u_regs.arm_command$_SDFF_PN0_",
  "u_regs.arm_held$_DFFE_PP_",
  "u_regs.arm_pending$_SDFF_PN0_",
  "u_regs.hold_ring$_SDFF_PN0_",
  "u_regs.overflow_ring$_SDFF_PN0_",
  "u_regs.release_armed$_SDFFE_PP0P_",
  "u_regs.release_command$_SDFF_PN0_",
  "u_regs.release_held$_DFFE_PP_",
  "u_regs.release_pending$_SDFF_PN0_",
  "u_regs.u_hold_sync.stage1$_SDFF_PN0_",
  "u_regs.u_overflow_sync.stage1$_SDFF_PN0_",
  "u_regs.u_release_xfer.ack$_DFF_P_",
  "u_regs.u_release_xfer.ack_sync$_SDFF_PN0_",
  "u_regs.u_release_xfer.live_sync$_DFF_P_",
  "u_regs.u_release_xfer.pending$_SDFFE_PN0P_",
  "u_regs.u_release_xfer.req$_SDFF_PN0_",
  "u_regs.u_release_xfer.req_sync$_DFF_P_",
  "u_regs.u_release_xfer.u_ack_sync.stage1$_SDFF_PN0_",
  "u_regs.u_release_xfer.u_live_sync.stage1$_DFF_P_",
  "u_regs.u_release_xfer.u_req_sync.stage1$_DFF_P_",
  "u_update.overflow_count[0]$_SDFF_PN0_",
  "u_update.overflow_count[1]$_SDFF_PN0_",
  "u_update.overflow_count[2]$_SDFF_PN0_",
  "u_update.overflow_count[3]$_SDFF_PN0_",
  "u_update.overflow_count[4]$_SDFF_PN0_",
  "u_update.overflow_count[5]$_SDFF_PN0_",
  "u_update.overflow_count[6]$_SDFF_PN0_",
  "u_update.overflow_count[7]$_SDFF_PN0_",
  "eco_clkleaf_*",
  "eco_clkbranch_*",
]

# ----------------------------------------------------------------------------
# ECO targets
# ----------------------------------------------------------------------------

# Derived in the specification's ECO section from the synthesis of the
# patched RTL and the nets that the change connects
[[goal]]
figure = "cells_added"
max    = 3700

[[goal]]
figure = "nets_rerouted"
max    = 6000

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vf_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vf_slice.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The top takes 60% of the clk period at every clk pin of the slice, as the
# slice's SDC derives. Ring ports and chain 4 keep the top's 4 ns, and the
# scan inputs get 4.5 ns in shift, where slice 0's come from the top's ports.

[[timing.port]]
name      = "ring_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in[4]"
modes     = ["func"]
input_ns  = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "scan_out[4]"
modes     = ["func"]
output_ns = [0.0, 4.0]
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.667]
output_ns = [0.0, 0.667]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's model ORs a write into the word, so the project's own model with
# true write semantics stands in for it
[[macro]]
name  = "fakeram_256x64"
model = ["build/eco/src/sim/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in before the floorplan and the chains are stitched by location after placement"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both resets assert asynchronously and are released through the slice's own two-stage synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives each reset in step with its own clock"

[[crossing]]
scheme = "static"
from   = ["node_id"]
reason = "strap tied to a constant by the top"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_control_xfer.req", "u_regs.u_command_xfer.req", "u_regs.u_command_xfer.live", "u_regs.u_counters.u_snapshot_xfer.req"]
reason = "request toggles of the ring_clk to clk handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_control_xfer.ack", "u_regs.u_control_xfer.loaded", "u_regs.u_command_xfer.ack", "u_regs.u_counters.u_snapshot_xfer.ack", "init_done"]
reason = "acknowledges and status of the handshakes from clk back to ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_control_xfer.held", "u_regs.u_counters.u_snapshot_xfer.held"]
reason = "held words are loaded only after the synchronized request toggles, and stay unchanged until it is acknowledged"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_release_xfer.req", "u_regs.u_release_xfer.ack", "hold", "overflow_seen"]
reason = "request toggle and acknowledge of the arm and release commands, and the hold and overflow status bits into ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.arm_held", "u_regs.release_held"]
reason = "command bits held on the ring side until the synchronized request toggle has taken them into clk"
