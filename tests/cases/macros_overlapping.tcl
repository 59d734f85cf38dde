# Macro rows pushed into each other
set macro_channel -120.0
