# Layout picture of a database without the grid and the reserved-track blockages
read_db $::env(ODB)
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/* false} -display_option [list "Misc/Detailed view" true] $::env(PNG)
