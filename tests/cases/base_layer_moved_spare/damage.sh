# moves the inv spare of the group nearest the lower left corner by one site
layout_def=$1
gds=$2
damaged=$3
klayout -b -r "$(dirname "$0")/move_spare.py" -rd kind=inv -rd layout_def="$layout_def" -rd gds="$gds" -rd damaged="$damaged"
