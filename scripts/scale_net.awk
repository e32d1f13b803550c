/^\*NAME_MAP/ { in_map = 1 }
in_map && $2 == net { code = $1 }
/^\*PORTS|^\*D_NET/ { in_map = 0 }
/^\*D_NET / { in_net = ($2 == code || $2 == net) }
/^\*CAP/ { in_cap = in_net; print; next }
/^\*RES|^\*END/ { in_cap = 0 }
in_cap && NF == 3 { $3 = $3 * factor }
in_cap && NF == 4 { $4 = $4 * factor }
{ print }
