# LVT and SLVT twins of the kit's RVT cell models

FNR == 1 { sequential = (FILENAME ~ /_SEQ_/) }
$1 == "module" && $2 ~ /_ASAP7_75t_R/ {
  name = $2; sub(/_ASAP7_75t_R.*$/, "", name)
  ports = $0; sub(/^[^(;]*/, "", ports); sub(/;.*$/, "", ports)
  count = 0; delete direction
  next
}
name != "" && ($1 == "input" || $1 == "output") {
  line = $0; sub(/^[ \t]*(input|output)[ \t]+/, "", line); sub(/;.*$/, "", line)
  split(line, list, /[ \t]*,[ \t]*/)
  for (i in list) { order[++count] = list[i]; direction[list[i]] = $1 }
  next
}
name != "" && $1 == "endmodule" {
  for (vt = 1; vt <= 2; vt++) {
    twin = name (vt == 1 ? "_ASAP7_75t_L" : "_ASAP7_75t_SL")
    delayed = sequential && name !~ /^ICG/
    print "module " twin " " ports ";"
    connections = ""
    for (i = 1; i <= count; i++) {
      port = order[i]
      print "  " direction[port] " " port ";"
      inner = (delayed && direction[port] == "output") ? port "_model" : port
      if (inner != port) print "  wire " inner ";"
      connections = connections (i > 1 ? ", " : "") "." port "(" inner ")"
    }
    if (count > 0) print "  " name "_ASAP7_75t_R model (" connections ");"
    for (i = 1; i <= count; i++) {
      if (delayed && direction[order[i]] == "output") print "  assign #0.01 " order[i] " = " order[i] "_model;"
    }
    print "endmodule"
  }
  name = ""
}
