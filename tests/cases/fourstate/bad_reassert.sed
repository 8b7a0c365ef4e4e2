/^END/i\
REASSERT trunk_rx 6000.000
