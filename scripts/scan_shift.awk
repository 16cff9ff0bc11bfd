# ======================================================================
# scan_shift.awk : run-time ASAP7 cell models in every flavour
# ======================================================================

# usage: awk -f scripts/scan_shift.awk $FLOW_HOME/platforms/asap7/verilog/stdcell/*_RVT_*.v
#
# The kit's models exist for RVT only. Each module is written once for
# every flavour and each primitive once. Specify blocks are dropped and
# the delayed_ copies of the inputs are assigned from the inputs, because
# Icarus 12 leaves them undriven. Flip-flop outputs get 50 ps, because a
# clock tree without delay would otherwise race each flip-flop against
# the next one on a chain.

BEGIN {
  print "`timescale 1ns/10ps"
  split("L SL R", flavours, " ")
}

# ----------------------------------------------------------------------
# Primitives
# ----------------------------------------------------------------------

$1 == "primitive" {
  name = $2
  sub(/\(.*/, "", name)
  keep = !(name in seen)
  seen[name] = 1
  inside = "primitive"
}

inside == "primitive" {
  if (keep) print
  if ($1 == "endprimitive") inside = ""
  next
}

# ----------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------

$1 == "module" {
  inside = "module"
  body = ""
}

inside == "module" && $1 == "specify" {
  timing = 1
}

inside == "module" && timing {
  if ($1 == "endspecify") timing = 0
  next
}

inside == "module" && $1 == "input" {
  list = $0
  sub(/^[ \t]*input[ \t]+/, "", list)
  gsub(/[ \t;]/, "", list)
  count = split(list, names, ",")
  for (i = 1; i <= count; i++) inputs[names[i]] = 1
}

inside == "module" {
  line = $0
  if ($1 == "wire" && line ~ /delayed_/) {
    list = line
    sub(/^[ \t]*wire[ \t]+/, "", list)
    gsub(/[ \t;]/, "", list)
    count = split(list, names, ",")
    for (i = 1; i <= count; i++) {
      name = names[i]
      sub(/^delayed_/, "", name)
      if (name in inputs) line = line "\n\tassign delayed_" name " = " name ";"
    }
  }
  sub(/buf \(QN, int_fwire_IQN\)/, "buf #0.05 (QN, int_fwire_IQN)", line)
  sub(/buf \(Q, int_fwire_IQ\)/, "buf #0.05 (Q, int_fwire_IQ)", line)
  body = body line "\n"
  if ($1 == "endmodule") {
    inside = ""
    split("", inputs)
    for (i = 1; i <= 3; i++) {
      copy = body
      sub(/_ASAP7_75t_R /, "_ASAP7_75t_" flavours[i] " ", copy)
      printf "%s", copy
    }
  }
  next
}
