# Detailed route of the ECO's changed nets in the layout tool. Antennas are
# cured with metal bridges alone, since an ECO adds no cell.
detailed_route -bridge_antennas -output_drc [file rootname $::env(ECO_ROUTED_DEF)].drc.rpt -verbose 1
