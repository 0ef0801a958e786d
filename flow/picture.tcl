read_db $::env(PICTURE_ODB)

# supply mesh hidden, so the macros and the signal layers show
save_image -width 800 -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} -display_option {Layers/V9 false} $::env(PICTURE_PNG)
