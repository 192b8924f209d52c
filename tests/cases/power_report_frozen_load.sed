# Sustained activity with every toggle count cleared, as from a run that stalled
s/(TC [0-9]*)/(TC 0)/g
