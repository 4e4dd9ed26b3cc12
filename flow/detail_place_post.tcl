# Buffers from placement repair join the supply nets.
global_connect
