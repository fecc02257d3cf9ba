# SCALE THE CAPACITANCE OF A SPEF
# Used as: awk -v factor=1.12 -f flow/spef_scale.awk in.spef > out.spef
/^\*D_NET/ {
  $3 = $3 * factor
  print
  next
}
/^\*CAP/ {
  capacitance = 1
  print
  next
}
/^\*(CONN|RES|END)/ {
  capacitance = 0
}
capacitance && NF >= 3 {
  $NF = $NF * factor
}
{
  print
}
