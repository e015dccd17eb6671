# Take the pin msi_valid out of the abstract
/^  PIN msi_valid$/,/^  END msi_valid$/d
