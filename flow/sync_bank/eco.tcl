# Top-level ECO steps (none yet)
