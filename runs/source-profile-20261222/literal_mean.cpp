// Mean and fewest changes between neighbouring cycles of the random literal profile.
#include <initializer_list>
#include "wtu/c_api.h"
#include <cstdio>
#include <cstdint>
int main(){
  for (uint32_t seed : {1u, 2u, 0xDEADBEEFu, 12345u}) {
    double total=0; long n=0; int least=64;
    for (uint64_t c=(1ull<<47)+1; c<(1ull<<47)+20001; ++c)
      for (int b=0;b<64;++b){ int k=__builtin_popcountll(wtu_source_word(seed,4,0,c,b)^wtu_source_word(seed,4,0,c-1,b)); total+=k; if(k<least) least=k; ++n; }
    printf("seed %u: mean changes %.3f, fewest %d, over %ld bank-cycles\n", seed, total/n, least, n);
  }
}
