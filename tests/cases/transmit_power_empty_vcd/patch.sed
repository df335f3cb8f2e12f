# Only the header is kept, so the dump has no time step and the window is empty.
/^\$enddefinitions/q
