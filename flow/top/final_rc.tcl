# The platform gives M8 and M9 no resistance, and the final report's drop analysis stops on
# that; these are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4E-03
set_layer_rc -layer M9 -resistance 8.9E-03
