read_db build/flow/3_pins.odb

# keep-outs
# rows end 1.5 um from each macro side and 1.08 um above and below it. That
# leaves room for the escape routes of the M4 macro pins and keeps endcaps off
# the macro edges.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.5 \
  -halo_width_y 1.08

write_db build/flow/4_tap.odb
