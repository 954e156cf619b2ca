# CRC flag picture

read_db $::env(STAGE_DB)

# Highlight the new nets and the used spares of clusters 002 and 033
gui::clear_highlights -1
select -type Net -name eco_crc_* -highlight 0
select -type Inst -name spare_002_* -highlight 1
select -type Inst -name spare_033_* -highlight 1

# Draw the register unit's corner with the cells and the new wiring only
save_image -area {176 116 196 144} -width 500 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  $::env(REPORT)
puts "Wrote $::env(REPORT)"
