# Ingress unit against its frozen version, each beside the header decoder as in the block
yosys -import

set out $::env(FORMAL_DIR)

# Registers, clock gate enables and the two stream-table lookups are paired by name. Every other net of the
# unit is hidden, so that a name kept across a rework never pairs logic of a different meaning. The frozen
# unit reads each table bit in I0, and the current one from a word read at the load. Pairing the lookups lets
# the induction carry the fact that the word holds the table's bits for the beat's stream.
proc read_side {name rtl} {
  read_slang --top rae_ingress_decode --compat=vcs --ignore-assertions --no-implicit-memories \
    formal/clock_gate_cell.sv rtl/rae_pkg.sv rtl/rae_clock_gate.sv rtl/rae_hdr_extract.sv rtl/rae_ingress_port.sv $rtl \
    formal/rae_ingress_decode.sv
  prep -flatten -top rae_ingress_decode
  memory_map
  opt_clean
  select -set flops t:\$*dff* t:\$*ff %x:+\[Q\] w:* %i
  select -set enables w:u_ingress.u_*_gate.enable
  select -set lookups w:u_ingress.coalesce_lookup w:u_ingress.near_full_lookup
  tee -q -o $::env(FORMAL_DIR)/$name.registers select -list @flops
  yosys rename -hide w:u_ingress.* @flops %d @enables %d @lookups %d
  yosys rename rae_ingress_decode $name
  design -stash $name
}

read_side gold $::env(GOLD_RTL)
read_side gate $::env(GATE_RTL)

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
opt_clean
tee -o $out/pairs.txt equiv_status

# Each pair by its own cone first, then by induction over all of them for any left. The two lookups are left
# to formal/ingress_lookup.sby, and every other pair is proven with them as cut points.
equiv_simple -seq 1
equiv_induct -seq 1
tee -o $out/status.txt equiv_status
