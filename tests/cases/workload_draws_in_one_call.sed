# Draw the requester and the length of a posted record in one argument list
/^      requester = pool_requester();$/{
N
/\n      length = random_length();$/{
N
s/^      requester = pool_requester();\n      length = random_length();\n      return posted_record(direction, requester, length);$/      return posted_record(direction, pool_requester(), random_length());/
}
}
