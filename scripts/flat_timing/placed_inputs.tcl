# Netlist and estimated parasitics of a placed database, for flat timing before routing (openroad)

foreach lib $::env(FLAT_LIBERTY) {
    read_liberty $lib
}
read_db $::env(FLAT_DATABASE)
set stem $::env(FLAT_STEM)
file mkdir [file dirname $stem]
write_verilog $stem.v

# Wires estimated from the placement with the platform's layer RC, then
# scaled per corner as the flow scales its extraction
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file ${stem}_nominal.spef
foreach {corner scale} {slow 1.12 fast 0.88} {
    exec sed -e "0,/^\\*C_UNIT 1 PF/s//*C_UNIT $scale PF/" ${stem}_nominal.spef > ${stem}_$corner.spef
}
