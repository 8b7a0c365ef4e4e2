/^END/i\
SIGNAL mdc core 5500
