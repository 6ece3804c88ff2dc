# rows around the array
# The channels on the two pin faces keep 5 um free for the macro pins' escape routes.
# Above and below the stack a thin keep-out is enough, as those faces carry no pins.
set channel 5.0
set keepout 1.08

tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $channel \
    -halo_width_y $keepout
