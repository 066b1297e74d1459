# Kit views at the slow corner

# Read the technology and cell LEFs
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef

# Read the slow Liberty of every threshold flavour
set liberty_dir $platform_dir/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $liberty_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $liberty_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $liberty_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $liberty_dir/$macro_master.lib
