# Kit views at three corners

# Name the corners before any Liberty is read
define_corners {*}[dict keys $timing_corners]

# Read the technology and cell LEFs
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

# Read every threshold flavour at each corner
# The SRAM has a typical view only, so the same file serves every corner.
set liberty_dir $platform_dir/lib/NLDM
dict for {corner suffix} $timing_corners {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
    read_liberty -corner $corner $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $liberty_dir/$macro_master.lib
}
