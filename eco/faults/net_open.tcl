# Leave the new read term of STATUS[1] without its load
set rewired [lrange $rewired 1 end]
