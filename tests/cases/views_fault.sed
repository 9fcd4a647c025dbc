# views_fault.sed: deliberate fault for check_views.py
# Deletes the pin out_valid from the LEF abstract, which must then differ
# from the netlist's ports.
/^  PIN out_valid$/,/^  END out_valid$/d
