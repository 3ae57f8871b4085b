# clock buffers released for the ECO stage
foreach inst $::clock_buffers_locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 931 "[llength $::clock_buffers_locked] clock buffers released"
