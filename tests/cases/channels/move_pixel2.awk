# Move u_pixel2 east by shift um in a copy of the top DEF
/^UNITS DISTANCE MICRONS/ { units = $4 }
/^COMPONENTS / { inside = 1 }
/^END COMPONENTS/ { inside = 0 }
inside && $1 == "-" && $2 == "u_pixel2" && /FIXED|PLACED/ {
  for (field = 1; field < NF; field++) {
    if ($field == "(") { $(field + 1) += shift * units; moved = 1; break }
  }
}
{ print }
END { if (!moved) { print "move_pixel2: u_pixel2 not found" > "/dev/stderr"; exit 1 } }
