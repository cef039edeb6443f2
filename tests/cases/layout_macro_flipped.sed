# layout_macro_flipped.sed : turns the slot-data macros to face the outline
/fakeram7_64x256/ s/ (FS|MY|FN) ;/ N ;/
