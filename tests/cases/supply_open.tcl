# Rails and met4 straps left without vias to the met5 pins
set grid_connections {{met1 met4}}
