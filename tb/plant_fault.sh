# ============================================================================
# plant_fault.sh  Plant a fault in a copy of the RTL
# ============================================================================
# Sourced from the project's root by the bench and four-state scripts.
# plant_fault PATCH FOLDER sets rtl_dir to rtl/ when PATCH is empty. Otherwise
# it copies rtl/ to FOLDER/patched/rtl, applies PATCH there and sets rtl_dir
# to that copy, or prints why and returns 1 when PATCH does not apply.
plant_fault() {
  rtl_dir=rtl
  [ -z "$1" ] && return 0
  rm -rf "$2/patched"
  mkdir -p "$2/patched"
  cp -r rtl "$2/patched/"
  if ! patch -s -p1 -d "$2/patched" < "$1"; then
    echo "$1 does not apply to rtl/"
    return 1
  fi
  rtl_dir=$2/patched/rtl
}
