# ----------------------------------------------------------------------------
# buses.tcl   bus of the flat timing bad case
# ----------------------------------------------------------------------------

# The block's input path is longer than the period
set buses {
  input {{-through pins u_block/d}}
}
