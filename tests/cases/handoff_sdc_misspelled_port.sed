# Misspell the port msi_valid
s/get_ports {msi_valid}/get_ports {msi_vaild}/
