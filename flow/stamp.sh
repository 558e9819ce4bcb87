#!/bin/sh
# ----------------------------------------------------------------------
# stamp.sh    Input hashes of one flow stage
# ----------------------------------------------------------------------
# The stamp is rewritten only when the hashes change, so make reruns a
# stage for changed content and never for a newer date alone. An input
# written FILE#Title stands for that ruled section of a settings file,
# and one written NAME=VALUE for a setting given on make's command line.

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"

section() {
  awk -v want="$2" '
    /^# =+$/ { state = (state == 1 || state == 2) ? 0 : 1; next }
    state == 1 { title = substr($0, 3); state = 2; next }
    state == 0 && title == want { print }
  ' "$1"
}

for input in "$@"; do
  case $input in
    *=*)
      printf '%s\n' "$input"
      ;;
    *#*)
      file=${input%%#*}
      [ -f "$file" ] || { echo "stamp: no $file" >&2; exit 1; }
      printf '%s  %s\n' "$(section "$file" "${input#*#}" | sha256sum | cut -d' ' -f1)" "$input"
      ;;
    *)
      sha256sum "$input" || exit 1
      ;;
  esac
done > "$stamp.new" || exit 1
printf 'FLOW_SET=%s\nRTL_FILES=%s\n' "${FLOW_SET-}" "${RTL_FILES-}" >> "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
  rm -f "$stamp.new"
else
  mv "$stamp.new" "$stamp"
fi
