# Shrink the reach below the distance of the nearest cluster
set spare_reach 20.0
