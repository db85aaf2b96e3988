# Receiver groups of the top, sourced by the placement stage after global placement

# The boxes' blockages go, and each group moves into its box with its placed order kept.
foreach blockage $box_blockages {
  odb::dbBlockage_destroy $blockage
}
move_into $host_cells {*}$host_box
move_into $adc_cells {*}$adc_box
