# Deliberate fault for macro_pairs: the west macro of port 0 turned to R0,
# so that its pin edge faces away from the channel of its pair
set macro [lindex [lindex [macro_pairs] 0] 1]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
