# Patched layout to database

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach threshold {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(STAGE_DEF)

# Check the whole patched layout against the routing rules
drt::check_drc -output_file $::env(STAGE_DRC)
if {[file size $::env(STAGE_DRC)] > 0} {
  error "the patched layout breaks routing rules, see $::env(STAGE_DRC)"
}

write_db $::env(STAGE_DB)
puts "Wrote $::env(STAGE_DB)"
