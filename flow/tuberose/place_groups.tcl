# Receiver groups of the top, sourced by the placement stage after global placement

# The groups' registers, held in their boxes through global placement, are legalized with the rest from here on.
foreach inst [concat $host_cells $adc_cells $reader_cells] {
  $inst setPlacementStatus PLACED
}
