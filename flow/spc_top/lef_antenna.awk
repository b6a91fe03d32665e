# Gate area for LEF input pins without antenna values

# Add a gate area where a pin has none
/^ *PIN / {
  inside = 1
  count = 0
  gate = 0
  name = $2
}
inside {
  lines[count++] = $0
  if ($0 ~ /ANTENNAGATEAREA/) gate = 1
  if ($1 == "END" && $2 == name) {
    for (i = 0; i < count; i++) {
      print lines[i]
      if (!gate && lines[i] ~ /DIRECTION INPUT/) {
        indent = lines[i]
        sub(/DIRECTION.*/, "", indent)
        print indent "ANTENNAGATEAREA " area " ;"
        added++
      }
    }
    inside = 0
  }
  next
}
{ print }
END { print "views: " added + 0 " input pins given a gate area" > "/dev/stderr" }
