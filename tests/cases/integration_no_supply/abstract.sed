/^  PIN VDD$/,/^  END VDD$/d
