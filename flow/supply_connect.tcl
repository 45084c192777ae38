# Buffers, scan cells and repair cells added after the power grid have floating supply pins until
# the global connections are applied again.
global_connect
