# Correlator partition ECO steps (none yet)
