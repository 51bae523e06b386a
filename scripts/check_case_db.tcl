# Database from a check's test case

# Read the kit's technology and cells
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach threshold {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${threshold}_1x_220121a.lef
}

# Convert the placed case
read_def $::env(CASE_DEF)
write_db $::env(CASE_ODB)
puts "check_case_db: $::env(CASE_DEF) written to $::env(CASE_ODB)"
