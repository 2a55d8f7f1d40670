# Buffers that repair added have no supply connections until this.
global_connect
