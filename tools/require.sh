# ----------------------------------------------------------------
# require.sh: fail early when a vendor tool is missing
# ----------------------------------------------------------------
for tool in gatesyn laypnr poppy eqcheck; do
    command -v "$tool" >/dev/null 2>&1 || { echo "ci: required tool $tool is missing"; exit 1; }
done
