# Spare cell picture

read_db $::env(STAGE_DB)

# Highlight the spares over the placed cells, without the supply mesh and routing
select -type Inst -name spare_* -highlight 0
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(REPORT)
puts "Wrote $::env(REPORT)"
