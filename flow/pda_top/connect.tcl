# New cells onto the supply nets
global_connect
