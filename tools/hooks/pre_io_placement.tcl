source $::env(PINS_TCL)
