# Every port is on the east edge, which faces the middle of the die, and
# its net crosses NT_O to the O column. The index and the clock take the top
# of the edge, level with the macros' address and clock pins. The late
# select and the fetch copies take the band below, so that both groups lie
# near the die's centre line once the top flips the upper banks. Commands,
# segment lanes, reset and scan take the south part.
set north [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]
set split [expr {round($north * 0.45)}]
set index_band [expr {round($north - 14)}]
set_io_pin_constraint -region "right:$index_band-$north" -pin_names {
  lookup_index lookup_read clk
}
set_io_pin_constraint -region "right:$split-$index_band" -pin_names {
  lookup_select lookup_valid lookup_hist lookup_entry
  fetch_valid fetch_parity fetch_addr5
}
set_io_pin_constraint -region "right:0-$split" -pin_names {
  rst_n scan_en scan_in scan_out
  train_valid train_tag train_index train_select train_branch train_taken
  train_choice train_enable train_flush
  train_seg_valid train_seg_tag train_seg_bits train_done train_idle
}
