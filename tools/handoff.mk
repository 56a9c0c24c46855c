# READ-BACK LOG LINES
# Lines of the router's and the timer's logs are sorted by these patterns
# into information, warnings and errors. A warning that is expected goes into
# READBACK_ALLOW, written without spaces, with its reason above it.
READBACK_LINES := --info '^generated-by:\slaypnr\s' \
  --info '^read\s\S+\sgenerated-by:\s' \
  --info '^\[INFO\s[A-Z]+-[0-9]+\]\s' \
  --warning '^\[WARNING\s' \
  --error '^\[ERROR\s' \
  --error '^Error'
READBACK_ALLOW :=
