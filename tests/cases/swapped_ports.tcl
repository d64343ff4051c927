source $::env(CASE_DIR)/read_case.tcl
foreach bit {0 1 2} {
  set first [$block findBTerm "fc0_tx_data\[$bit\]"]
  set second [$block findBTerm "fc1_tx_data\[$bit\]"]
  set first_pin [lindex [$first getBPins] 0]
  set second_pin [lindex [$second getBPins] 0]
  set first_box [lindex [$first_pin getBoxes] 0]
  set second_box [lindex [$second_pin getBoxes] 0]
  set layer [$first_box getTechLayer]
  set a [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
  set b [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
  odb::dbBPin_destroy $first_pin
  odb::dbBPin_destroy $second_pin
  set pin [odb::dbBPin_create $first]
  odb::dbBox_create $pin $layer {*}$b
  $pin setPlacementStatus FIRM
  set pin [odb::dbBPin_create $second]
  odb::dbBox_create $pin $layer {*}$a
  $pin setPlacementStatus FIRM
}
write_def $::env(CASE_OUT)
