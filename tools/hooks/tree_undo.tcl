# End of a clock tree trial

# Take the tree back with its wiring and parasitics
end_trial -undo
