# One digit of the DEF checksum changed, as a base rebuilt with another
# layout would give
/lmac\.def/ s/^\(.\)./\1x/
