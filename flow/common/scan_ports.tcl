# Port buffers at both ends of a stitched chain, placed on the end flop and
# legalized with the rest. The chains are stitched after the flow buffers the
# ports, so without these the scan ports meet a flop's SI or the QN net that
# also feeds its functional logic.
proc scan_port_buffer {block name from to location} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $to
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc flop_location {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin]]
}
